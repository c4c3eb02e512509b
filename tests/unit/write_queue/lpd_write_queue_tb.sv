// =============================================================================
// lpd_write_queue_tb.sv -- random lines and lookups against the write queue
// =============================================================================

module lpd_write_queue_tb;

  import lpd_pkg::*;

  localparam int INDEX_BITS = $clog2(QUEUE_ENTRIES);
  localparam int CYCLES     = 6000;
  localparam int F5_DELAY   = F3_LATENCY + 2;
  localparam int DRAIN      = CYCLES - 200;

  // ===========================================================================
  // Queue under test
  // ===========================================================================

  logic                                clk = 1'b0;
  logic                                reset;
  logic                                rst_n;
  logic                                scan_enable;
  logic                                f0_valid;
  logic                                f0_half;
  logic [SLOT_BITS-1:0]                f0_slot;
  logic [INDEX_BITS-1:0]               alloc_index;
  logic                                queue_space_one;
  logic                                queue_space_two;
  logic                                f5_valid;
  logic [INDEX_BITS-1:0]               f5_index;
  logic [ENTRIES-1:0][LINE_BYTES-1:0]  f5_vector;
  logic [ENTRIES-1:0]                  f5_spill_valid;
  logic [ENTRIES-1:0][SPILL_BITS-1:0]  f5_spill_offset;
  logic [SLOT_BITS-1:0]                l0_slot;
  logic                                l0_take;
  logic                                l0_in_flight;
  logic [WRITE_PORTS-1:0]                                w1_valid;
  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0]                 w1_slot;
  logic [WRITE_PORTS-1:0][ENTRIES-1:0][LINE_BYTES-1:0]   w1_vector;
  logic                                fill_ack_valid;
  logic [SLOT_BITS-1:0]                fill_ack_slot;
  logic [ENTRIES-1:0]                  fill_ack_spill_valid;
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] fill_ack_spill_offset;

  lpd_write_queue dut (.*);

  always #5 clk = !clk;

  // ===========================================================================
  // Reference state
  // ===========================================================================

  typedef struct {
    logic [SLOT_BITS-1:0]               slot;
    logic [INDEX_BITS-1:0]              index;
    logic [ENTRIES-1:0][LINE_BYTES-1:0] vector;
    logic [ENTRIES-1:0]                 spill_valid;
    logic [ENTRIES-1:0][SPILL_BITS-1:0] spill_offset;
    int                                 f0_cycle;
    logic                               written;
  } line_t;

  line_t  bank_queue [BANKS][$];
  line_t  pipeline   [$];
  line_t  f0_line;
  logic   f0_holds;
  logic   ready;
  logic   offer;
  logic   taken_before;
  logic   [BANK_BITS-1:0] taken_bank_before;
  logic   [QUEUE_ENTRIES-1:0] live;
  int     cycle;
  int     errors;
  int     commits;
  int     max_live;
  int     hot_bank;
  int     writes;
  int     wide_cycles;
  logic   [BANKS-1:0] written_banks;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic model_in_flight(input logic [SLOT_BITS-1:0] slot);
    if (f0_holds && f0_line.slot == slot) begin
      return 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < bank_queue[b].size(); k++) begin
        if (bank_queue[b][k].slot == slot) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic clear_model();
    for (int b = 0; b < BANKS; b++) begin
      bank_queue[b].delete();
    end
    pipeline.delete();
    f0_holds     = 1'b0;
    ready        = 1'b0;
    taken_before = 1'b0;
    live         = '0;
  endtask

  // ===========================================================================
  // Cycle loop
  // ===========================================================================

  initial begin
    line_t line;
    int    bank;
    logic  in_reset;
    logic  rst_n_before;
    logic  reset_pipe [2];

    scan_enable     = 1'b0;
    f0_half         = 1'b0;
    f0_valid        = 1'b0;
    f0_slot         = '0;
    f5_valid        = 1'b0;
    f5_index        = '0;
    f5_vector       = '0;
    f5_spill_valid  = '0;
    f5_spill_offset = '0;
    l0_slot         = '0;
    l0_take         = 1'b0;
    rst_n           = 1'b0;
    reset           = 1'b1;
    errors          = 0;
    commits         = 0;
    writes          = 0;
    wide_cycles     = 0;
    max_live        = 0;
    hot_bank        = 0;
    reset_pipe[0]   = 1'b1;
    reset_pipe[1]   = 1'b1;
    clear_model();

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Reset as the distribution delivers it, two edges after the pin
      in_reset     = cycle < 4 || (cycle >= 3000 && cycle < 3004);
      rst_n_before = rst_n;
      rst_n        = !in_reset;
      reset    = reset_pipe[1];

      // Commit seen at the last edge
      if (fill_ack_valid && !rst_n_before) begin
        fail("acknowledge under reset");
      end
      if (fill_ack_valid) begin
        bank = fill_ack_slot[BANK_BITS-1:0];
        if (bank_queue[bank].size() == 0) begin
          fail("acknowledge with no line queued");
        end else begin
          line = bank_queue[bank].pop_front();
          live[line.index] = 1'b0;
          commits++;
          if (fill_ack_slot !== line.slot || fill_ack_spill_valid !== line.spill_valid) begin
            fail($sformatf("acknowledge slot %0d, expected %0d", fill_ack_slot, line.slot));
          end
          for (int k = 0; k < ENTRIES; k++) begin
            if (fill_ack_spill_offset[k] !== OFFSET_BITS'(line.spill_offset[k])) begin
              fail("acknowledge spill offset");
            end
          end
          if (cycle < line.f0_cycle + 8) begin
            fail("commit earlier than eight edges after completion");
          end
          if (!line.written) begin
            fail("acknowledge before the line's write");
          end
        end
      end else if (fill_ack_slot !== '0 || fill_ack_spill_valid !== '0 || fill_ack_spill_offset !== '0) begin
        fail("acknowledge fields not zero without valid");
      end

      // W1 registered at the last edge. From the first reset edge on, the
      // queue may still commit, but without an acknowledge.
      written_banks = '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        int head;

        if (!w1_valid[p] || !rst_n_before) begin
          continue;
        end
        bank = w1_slot[p][BANK_BITS-1:0];
        if (taken_before && bank == taken_bank_before) begin
          fail("write chosen on the bank that the lookup took");
        end
        if (written_banks[bank]) begin
          fail("two writes on one bank");
        end
        written_banks[bank] = 1'b1;
        head = -1;
        for (int k = bank_queue[bank].size() - 1; k >= 0; k--) begin
          if (!bank_queue[bank][k].written) begin
            head = k;
          end
        end
        if (head < 0) begin
          fail("W1 with no line queued");
        end else if (w1_slot[p] !== bank_queue[bank][head].slot || w1_vector[p] !== bank_queue[bank][head].vector) begin
          fail("W1 is not the oldest unwritten line of its bank");
        end else begin
          bank_queue[bank][head].written = 1'b1;
          writes++;
        end
      end
      if ($countones(written_banks) > 1) begin
        wide_cycles++;
      end

      // Reset drops everything
      if (reset) begin
        clear_model();
      end

      // F0 this cycle, accepted at the last edge
      f0_valid = f0_holds;
      f0_slot  = f0_holds ? f0_line.slot : SLOT_BITS'($urandom());

      // F5 of the line five edges after its F1
      f5_valid = 1'b0;
      if (pipeline.size() > 0 && pipeline[0].f0_cycle + F5_DELAY == cycle) begin
        line            = pipeline.pop_front();
        f5_valid        = 1'b1;
        f5_index        = line.index;
        f5_vector       = line.vector;
        f5_spill_valid  = line.spill_valid;
        f5_spill_offset = line.spill_offset;
      end else begin
        f5_index  = INDEX_BITS'($urandom());
        f5_vector = {8{$urandom()}};
      end

      // Lookup in L0. It takes its bank when the slot is not in flight. In
      // odd spells of 500 cycles one bank is held by lookups of slots that
      // never get a line, so its lines back up and fill the queue.
      if ((cycle / 500) % 2 == 1 && cycle < DRAIN) begin
        hot_bank = (cycle / 1000) % BANKS;
      end else begin
        hot_bank = -1;
      end
      l0_slot = SLOT_BITS'($urandom_range(63));
      if (hot_bank >= 0) begin
        l0_slot = SLOT_BITS'(64 + 4 * $urandom_range(15) + hot_bank);
      end
      #1;
      l0_take = !in_reset && (hot_bank >= 0 || $urandom_range(9) < 8) && !l0_in_flight;
      #1;
      if (!reset && l0_in_flight !== model_in_flight(l0_slot)) begin
        fail($sformatf("in-flight %b for slot %0d, expected %b", l0_in_flight, l0_slot, model_in_flight(l0_slot)));
      end
      taken_before      = l0_take;
      taken_bank_before = l0_slot[BANK_BITS-1:0];

      // Allocation at the next edge
      if (f0_holds) begin
        if (live[alloc_index]) begin
          fail($sformatf("entry %0d allocated twice", alloc_index));
        end
        f0_line.index = alloc_index;
        live[alloc_index] = 1'b1;
        bank_queue[f0_line.slot[BANK_BITS-1:0]].push_back(f0_line);
        pipeline.push_back(f0_line);
        if ($countones(live) > max_live) begin
          max_live = $countones(live);
        end
      end

      // Offer the next line to the modelled fill_ready
      offer    = !in_reset && cycle < DRAIN && $urandom_range(9) < 9;
      f0_holds = offer && ready;
      if (f0_holds) begin
        f0_line.slot     = SLOT_BITS'($urandom_range(63));
        f0_line.f0_cycle = cycle + 1;
        f0_line.written  = 1'b0;
        for (int k = 0; k < ENTRIES; k++) begin
          f0_line.vector[k]       = {$urandom(), $urandom()};
          f0_line.spill_valid[k]  = $urandom_range(1);
          f0_line.spill_offset[k] = SPILL_BITS'($urandom_range(14));
        end
      end
      ready = rst_n && !reset && (queue_space_two || (queue_space_one && !f0_holds));

      reset_pipe[1] = reset_pipe[0];
      reset_pipe[0] = in_reset;
    end

    for (int b = 0; b < BANKS; b++) begin
      if (bank_queue[b].size() != 0) begin
        fail($sformatf("bank %0d still holds %0d lines after the drain", b, bank_queue[b].size()));
      end
    end
    if (commits < 2000 || max_live != QUEUE_ENTRIES || wide_cycles == 0) begin
      fail($sformatf("%0d commits, at most %0d entries in use, %0d cycles with two or more writes", commits, max_live, wide_cycles));
    end
    $display("lpd_write_queue_tb: %0d commits, %0d writes, %0d cycles with two or more writes, at most %0d entries in use, %0d errors",
             commits, writes, wide_cycles, max_live, errors);
    if (errors != 0) begin
      $error("lpd_write_queue_tb failed");
    end
    $finish;
  end

endmodule
