// =============================================================================
// lpd_store_tb.sv -- sweep, writes and reads of the sixteen macros
// =============================================================================

module lpd_store_tb;

  import lpd_pkg::*;

  localparam int CYCLES = 4000;

  // ===========================================================================
  // Store under test
  // ===========================================================================

  logic                                          clk = 1'b0;
  logic                                          reset;
  logic                                          scan_enable;
  logic [WRITE_PORTS-1:0]                        w1_valid;
  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0]         w1_slot;
  logic [WRITE_PORTS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] w1_vector;
  logic                                          l1_read;
  logic [SLOT_BITS-1:0]                          l1_slot;
  logic [BANKS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] read_data;
  logic                                          sweep_active;
  logic                                          sweep_done_next;

  lpd_store dut (.*);

  always #5 clk = !clk;

  // ===========================================================================
  // Reference
  // ===========================================================================

  logic [ENTRIES-1:0][LINE_BYTES-1:0] memory [1024];
  logic [ENTRIES-1:0][LINE_BYTES-1:0] want;
  logic                               check_read;
  logic [BANK_BITS-1:0]               read_bank;
  int                                 cycle;
  int                                 errors;
  int                                 reads;
  int                                 writes;
  int                                 sweep_cycles;
  int                                 released;
  int                                 wide_cycles;
  logic [BANKS-1:0]                   busy;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    logic in_reset;
    logic sweeping;

    reset        = 1'b1;
    scan_enable  = 1'b0;
    w1_valid     = 1'b0;
    w1_slot      = '0;
    w1_vector    = '0;
    l1_read      = 1'b0;
    l1_slot      = '0;
    errors       = 0;
    reads        = 0;
    writes       = 0;
    check_read   = 1'b0;
    released     = -1;
    wide_cycles  = 0;
    sweep_cycles = 0;
    for (int s = 0; s < 1024; s++) begin
      memory[s] = {8{$urandom()}};
    end

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      in_reset = cycle < 3 || (cycle >= 2000 && cycle < 2004);
      reset    = in_reset;
      sweeping = sweep_active;

      // Writes and the read on different banks, as the write queue chooses them
      scan_enable = cycle >= 1500 && cycle < 1600;
      l1_read     = $urandom_range(3) != 0;
      l1_slot     = SLOT_BITS'($urandom());
      busy        = '0;
      if (l1_read) begin
        busy[l1_slot[BANK_BITS-1:0]] = 1'b1;
      end
      for (int p = 0; p < WRITE_PORTS; p++) begin
        w1_valid[p]  = $urandom_range(2) != 0;
        w1_slot[p]   = SLOT_BITS'($urandom());
        w1_vector[p] = {8{$urandom()}};
        if (w1_valid[p] && busy[w1_slot[p][BANK_BITS-1:0]]) begin
          w1_valid[p] = 1'b0;
        end
        if (w1_valid[p]) begin
          busy[w1_slot[p][BANK_BITS-1:0]] = 1'b1;
        end
      end
      if ($countones(w1_valid) > 1) begin
        wide_cycles++;
      end

      #1;
      if (sweep_done_next !== (!in_reset && (!sweep_active || sweep_cycles == ROWS - 1))) begin
        fail("sweep_done_next");
      end

      // Reference for the next edge
      if (sweeping || in_reset) begin
        for (int s = 0; s < 1024; s++) begin
          if (s[SLOT_BITS-1:BANK_BITS] == sweep_cycles) begin
            memory[s] = '0;
          end
        end
      end else if (!scan_enable) begin
        if (l1_read) begin
          want      = memory[l1_slot];
          read_bank = l1_slot[BANK_BITS-1:0];
          reads++;
        end
        for (int p = 0; p < WRITE_PORTS; p++) begin
          if (w1_valid[p]) begin
            memory[w1_slot[p]] = w1_vector[p];
            writes++;
          end
        end
      end
      check_read = !sweeping && !in_reset && !scan_enable && l1_read;

      @(posedge clk);
      @(negedge clk);

      if (check_read && read_data[read_bank] !== want) begin
        fail($sformatf("bank %0d read %h, expected %h", read_bank, read_data[read_bank], want));
      end

      // Sweep length
      if (in_reset) begin
        sweep_cycles = 0;
        released     = cycle;
      end else if (sweep_active) begin
        sweep_cycles++;
      end else if (sweeping) begin
        if (sweep_cycles + 1 != ROWS) begin
          fail($sformatf("sweep took %0d cycles", sweep_cycles));
        end
      end
      if (!in_reset && sweeping && !sweep_active && cycle - released != ROWS) begin
        fail($sformatf("sweep ended %0d cycles after reset", cycle - released));
      end
    end

    if (reads < 1000 || writes < 1000 || wide_cycles < 500) begin
      fail($sformatf("too little traffic: %0d reads, %0d writes, %0d cycles with two or more writes", reads, writes, wide_cycles));
    end
    $display("lpd_store_tb: %0d reads, %0d writes, %0d cycles with two or more writes, %0d errors", reads, writes, wide_cycles, errors);
    if (errors != 0) begin
      $error("lpd_store_tb failed");
    end
    $finish;
  end

endmodule
