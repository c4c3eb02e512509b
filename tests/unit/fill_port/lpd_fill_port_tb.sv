// =============================================================================
// lpd_fill_port_tb.sv -- admission, configuration and side band checks
// =============================================================================

module lpd_fill_port_tb;

  import lpd_pkg::*;

  localparam int   INDEX_BITS = $clog2(QUEUE_ENTRIES);
  localparam int   CYCLES     = 5000;
  localparam int   DIRECTED   = 4000;
  localparam logic TWO_BEATS  = LINE_BEATS > 1;

  // ===========================================================================
  // Fill port under test
  // ===========================================================================

  logic                                clk = 1'b0;
  logic                                reset;
  logic                                rst_n;
  logic                                scan_enable;
  logic                                fill_valid;
  logic                                fill_ready;
  logic                                fill_type;
  logic [SLOT_BITS-1:0]                fill_slot;
  logic [1:0]                          fill_mode;
  logic [ENTRIES-1:0]                  fill_entry_valid;
  logic [ENTRIES*OFFSET_BITS-1:0]      fill_entry_offset;
  logic [LINE_BITS-1:0]                fill_data;
  logic                                queue_space_one;
  logic                                queue_space_two;
  logic                                sweep_done_next;
  logic                                f0_valid;
  logic                                f0_half;
  logic [SLOT_BITS-1:0]                f0_slot;
  logic [LINE_BITS-1:0]                f0_data;
  logic [1:0]                          f0_mode;
  logic [3:0]                          f0_prefix_limit;
  logic                                lookup_enable;
  logic [INDEX_BITS-1:0]               alloc_index;
  logic [ENTRIES-1:0]                  f3_entry_valid;
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] f3_entry_offset;
  logic [INDEX_BITS-1:0]               f5_index;

  lpd_fill_port dut (.*);

  always #5 clk = !clk;

  // ===========================================================================
  // Reference state
  // ===========================================================================

  logic                                ready;
  logic                                line_valid;
  logic                                line_half;
  logic                                packet;
  logic [SLOT_BITS-1:0]                slot;
  logic [1:0]                          mode;
  logic [LINE_BITS-1:0]                data;
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES*OFFSET_BITS-1:0]      entry_offset;
  logic                                enable;
  logic                                policy;
  logic                                entry_fill;
  logic [3:0]                          prefix_limit;
  logic                                reset_stage [2];

  // Per cycle: a line in its first F0 cycle, its entries and its queue entry
  logic                                first_half [CYCLES];
  logic [ENTRIES-1:0]                  want_valid [CYCLES];
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] want_offset [CYCLES];
  logic [INDEX_BITS-1:0]               want_index [CYCLES];

  int cycle;
  int errors;
  int lines;
  int packets;
  int defaults;
  int fills [ENTRIES];
  int cases [4][1 << ENTRIES];
  int changes;

  // ===========================================================================
  // Directed beats for entry fill
  // ===========================================================================

  typedef struct packed {
    logic                           kind;
    logic [ENTRIES-1:0]             entry_valid;
    logic [ENTRIES*OFFSET_BITS-1:0] entry_offset;
    logic [LINE_BITS-1:0]           data;
  } beat_t;

  beat_t directed [$];

  // Ignored bit 3 is the inverse of entry fill
  function automatic beat_t packet_beat(input logic policy_bit, input logic entry_fill_bit);
    beat_t beat;
    beat = '0;
    beat.kind = 1'b1;
    beat.data = {16{$urandom()}};
    beat.data[0] = 1'b1;
    beat.data[1] = policy_bit;
    beat.data[2] = entry_fill_bit;
    beat.data[3] = !entry_fill_bit;
    beat.data[7:4] = 4'd14;
    return beat;
  endfunction

  // Offset fields of 1 to 63, so that a taken entry that keeps its field shows
  function automatic beat_t line_beat_of(input logic [ENTRIES-1:0] entry_valid);
    beat_t beat;
    beat.kind = 1'b0;
    beat.entry_valid = entry_valid;
    beat.data = {16{$urandom()}};
    for (int k = 0; k < ENTRIES; k++) begin
      beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS] = OFFSET_BITS'($urandom_range(63, 1));
    end
    return beat;
  endfunction

  // Every entry pattern under each setting, then packets that change the
  // setting between two lines back to back
  function automatic void plan_directed();
    logic [3:0] change_list [4];
    for (int setting = 0; setting < 4; setting++) begin
      directed.push_back(packet_beat(1'(setting >> 1), 1'(setting)));
      for (int pattern = 0; pattern < (1 << ENTRIES); pattern++) begin
        directed.push_back(line_beat_of(ENTRIES'(pattern)));
      end
    end
    change_list = '{4'b1011, 4'b1110, 4'b1101, 4'b0111};
    foreach (change_list[i]) begin
      directed.push_back(packet_beat(change_list[i][3], change_list[i][2]));
      directed.push_back(line_beat_of(4'b0101));
      directed.push_back(packet_beat(change_list[i][1], change_list[i][0]));
      directed.push_back(line_beat_of(4'b0101));
    end
  endfunction

  // The entry that offset 0 takes, by the entries table of the interface
  // specification, or -1
  function automatic int taken_entry(input logic [ENTRIES-1:0] valid);
    if (policy && entry_fill) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (!valid[k]) begin
          return k;
        end
      end
      return -1;
    end
    return (policy && valid == '0) ? 0 : -1;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    logic       beat;
    logic       line_beat;
    logic       in_reset;
    int         taken;
    beat_t      next_beat;
    logic [1:0] last_setting;

    scan_enable    = 1'b0;
    rst_n          = 1'b0;
    reset          = 1'b1;
    reset_stage[0] = 1'b1;
    reset_stage[1] = 1'b1;
    fill_valid     = 1'b0;
    fill_type      = 1'b0;
    errors         = 0;
    lines          = 0;
    packets        = 0;
    defaults       = 0;
    changes        = 0;
    last_setting   = 'x;
    fills          = '{default: 0};
    cases          = '{default: '{default: 0}};
    ready          = 1'b0;
    line_valid     = 1'b0;
    line_half      = 1'b0;
    packet         = 1'b0;
    enable         = RESET_ENABLE;
    policy         = RESET_POLICY;
    entry_fill     = 1'b0;
    prefix_limit   = RESET_PREFIX_LIMIT;
    plan_directed();

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // Inputs for the next edge
      in_reset          = cycle < 3 || (cycle < DIRECTED && cycle % 1000 >= 500 && cycle % 1000 < 504);
      rst_n             = !in_reset;
      reset             = reset_stage[1];
      fill_valid        = $urandom_range(9) < 7;
      fill_type         = $urandom_range(7) == 0;
      fill_slot         = SLOT_BITS'($urandom());
      fill_mode         = 2'($urandom());
      fill_entry_valid  = ($urandom_range(3) == 0) ? '0 : ENTRIES'($urandom());
      fill_entry_offset = {$urandom()};
      fill_data         = {16{$urandom()}};
      queue_space_one   = $urandom_range(9) != 0;
      queue_space_two   = queue_space_one && $urandom_range(9) < 7;
      sweep_done_next   = !reset && $urandom_range(19) != 0;
      alloc_index       = INDEX_BITS'($urandom_range(QUEUE_ENTRIES - 1));
      if (cycle >= DIRECTED) begin
        queue_space_one = 1'b1;
        queue_space_two = 1'b1;
        sweep_done_next = 1'b1;
        fill_valid      = directed.size() > 0;
        if (fill_valid) begin
          next_beat         = directed[0];
          fill_type         = next_beat.kind;
          fill_entry_valid  = next_beat.entry_valid;
          fill_entry_offset = next_beat.entry_offset;
          fill_data         = next_beat.data;
        end
      end
      first_half[cycle]  = line_valid && !line_half;
      want_index[cycle]  = alloc_index;
      want_valid[cycle]  = entry_valid;
      want_offset[cycle] = entry_offset;
      taken = taken_entry(entry_valid);
      if (taken >= 0) begin
        want_valid[cycle][taken]  = 1'b1;
        want_offset[cycle][taken] = '0;
      end
      if (first_half[cycle]) begin
        if (taken >= 0 && entry_valid == '0) begin
          defaults++;
        end
        if (taken >= 0 && entry_valid != '0) begin
          fills[taken]++;
        end
        if (cycle >= DIRECTED) begin
          cases[{policy, entry_fill}][entry_valid]++;
          if (last_setting !== 2'bxx && last_setting != {policy, entry_fill}) begin
            changes++;
          end
          last_setting = {policy, entry_fill};
        end
      end

      // Next state of the reference
      beat      = fill_valid && ready;
      line_beat = beat && !fill_type;
      if (cycle >= DIRECTED && beat) begin
        void'(directed.pop_front());
      end
      if (reset) begin
        enable       = RESET_ENABLE;
        policy       = RESET_POLICY;
        entry_fill   = 1'b0;
        prefix_limit = RESET_PREFIX_LIMIT;
      end else if (packet) begin
        enable       = data[0];
        policy       = data[1];
        entry_fill   = data[2];
        prefix_limit = data[7:4];
      end
      ready      = rst_n && sweep_done_next && (queue_space_two || (queue_space_one && !line_beat)) && !(TWO_BEATS && line_beat);
      line_half  = TWO_BEATS && line_valid && !line_half;
      line_valid = rst_n && (line_beat || line_half);
      packet     = rst_n && beat && fill_type;
      if (beat) begin
        slot         = fill_slot;
        mode         = fill_mode;
        data         = fill_data;
        entry_valid  = fill_entry_valid;
        entry_offset = fill_entry_offset;
        lines       += line_beat && rst_n;
        packets     += packet;
      end
      reset_stage[1] = reset_stage[0];
      reset_stage[0] = in_reset;

      @(posedge clk);
      @(negedge clk);

      // Registered outputs
      if (fill_ready !== ready) begin
        fail($sformatf("fill_ready %b, expected %b", fill_ready, ready));
      end
      // f0_half has no reset and settles one edge after f0_valid
      if (f0_valid !== line_valid || (cycle > 0 && f0_half !== line_half)) begin
        fail($sformatf("F0 valid %b half %b, expected %b %b", f0_valid, f0_half, line_valid, line_half));
      end
      if (line_valid && (f0_slot !== slot || f0_mode !== mode || f0_data !== data)) begin
        fail("F0 line fields");
      end
      if (f0_prefix_limit !== prefix_limit) begin
        fail($sformatf("prefix limit %0d, expected %0d", f0_prefix_limit, prefix_limit));
      end
      if (lookup_enable !== (packet ? data[0] : enable)) begin
        fail("enable seen by the lookup");
      end

      // Side band, counted from the F0 cycle of each line
      if (cycle + 1 >= F3_LATENCY && first_half[cycle + 1 - F3_LATENCY]) begin
        if (f3_entry_valid !== want_valid[cycle + 1 - F3_LATENCY] || f3_entry_offset !== want_offset[cycle + 1 - F3_LATENCY]) begin
          fail("entries at F3");
        end
      end
      if (cycle + 1 >= F3_LATENCY + 2 && first_half[cycle + 1 - F3_LATENCY - 2]) begin
        if (f5_index !== want_index[cycle + 1 - F3_LATENCY - 2]) begin
          fail("queue entry index at F5");
        end
      end
    end

    if (lines < 1000 || packets < 100 || defaults < 10) begin
      fail($sformatf("too little traffic: %0d lines, %0d packets, %0d default entries", lines, packets, defaults));
    end
    for (int k = 0; k < ENTRIES; k++) begin
      if (fills[k] == 0) begin
        fail($sformatf("entry fill never took entry %0d", k));
      end
    end
    for (int setting = 0; setting < 4; setting++) begin
      for (int pattern = 0; pattern < (1 << ENTRIES); pattern++) begin
        if (cases[setting][pattern] == 0) begin
          fail($sformatf("no directed line with policy %0d, entry fill %0d and entry valids %b",
                         setting >> 1, setting & 1, 4'(pattern)));
        end
      end
    end
    if (directed.size() != 0 || changes < 8) begin
      fail($sformatf("directed beats left %0d, setting changes between lines %0d", directed.size(), changes));
    end
    $display("lpd_fill_port_tb: %0d lines, %0d packets, %0d default entries, %0d entry fills, %0d errors",
             lines, packets, defaults, fills.sum(), errors);
    if (errors != 0) begin
      $error("lpd_fill_port_tb failed");
    end
    $finish;
  end

endmodule
