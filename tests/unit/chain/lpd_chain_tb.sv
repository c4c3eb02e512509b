// =============================================================================
// lpd_chain_tb.sv -- unit testbench of the start-chain resolver
// =============================================================================

module lpd_chain_tb;
  import lpd_pkg::*;

  localparam int LATENCY = 2;

  typedef struct packed {
    logic [LINE_BYTES-1:0][3:0]          length;
    logic [LINE_BYTES-1:0]               bad;
    logic [LINE_BYTES-1:0]               unknown;
    logic [ENTRIES-1:0]                  entry_valid;
    logic [ENTRIES-1:0][OFFSET_BITS-1:0] entry_offset;
  } line_t;

  typedef struct packed {
    logic [31:0]                        due;
    logic [ENTRIES-1:0][LINE_BYTES-1:0] vector;
    logic [ENTRIES-1:0]                 spill_valid;
    logic [ENTRIES-1:0][SPILL_BITS-1:0] spill_offset;
  } result_t;

  typedef enum int {
    STOP_SPILL,
    STOP_BAD,
    STOP_UNKNOWN
  } stop_t;

  logic                                clk;
  logic                                reset;
  logic                                scan_enable;
  logic                                f3_valid;
  logic [LINE_BYTES-1:0][3:0]          f3_length;
  logic [LINE_BYTES-1:0]               f3_bad;
  logic [LINE_BYTES-1:0]               f3_unknown;
  logic [ENTRIES-1:0]                  f3_entry_valid;
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] f3_entry_offset;
  logic                                f5_valid;
  logic [ENTRIES-1:0][LINE_BYTES-1:0]  f5_vector;
  logic [ENTRIES-1:0]                  f5_spill_valid;
  logic [ENTRIES-1:0][SPILL_BITS-1:0]  f5_spill_offset;

  result_t     expected[$];
  int unsigned cycle;
  int unsigned lines;
  int unsigned passed;
  int unsigned failed;
  int unsigned last_valid_cycle;
  int unsigned reset_release_cycle;

  // Coverage
  bit [LINE_BYTES-1:0]   offset_seen;
  bit [WINDOW_BYTES-1:0] spill_seen;
  bit                    stop_bad_seen;
  bit                    stop_unknown_seen;
  bit                    entry_bad_seen;
  bit                    entry_unknown_seen;
  bit                    duplicate_seen;
  bit                    invalid_seen;
  bit                    full_line_seen;
  bit                    back_to_back_seen;
  bit                    reset_drop_seen;
  bit                    after_reset_seen;

  lpd_chain_resolver u_dut (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .f3_valid        (f3_valid),
    .f3_length       (f3_length),
    .f3_bad          (f3_bad),
    .f3_unknown      (f3_unknown),
    .f3_entry_valid  (f3_entry_valid),
    .f3_entry_offset (f3_entry_offset),
    .f5_valid        (f5_valid),
    .f5_vector       (f5_vector),
    .f5_spill_valid  (f5_spill_valid),
    .f5_spill_offset (f5_spill_offset)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ===========================================================================
  // Serial reference
  // ===========================================================================

  function automatic result_t resolve(line_t line);
    result_t result;
    int      position;
    int      finish;
    int      steps;
    bit      done;
    stop_t   stop;

    result = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!line.entry_valid[entry]) begin
        invalid_seen = 1'b1;
        continue;
      end

      position = int'(line.entry_offset[entry]);
      offset_seen[position] = 1'b1;
      if (line.bad[position]) begin
        entry_bad_seen = 1'b1;
      end
      if (line.unknown[position]) begin
        entry_unknown_seen = 1'b1;
      end
      for (int other = 0; other < entry; other++) begin
        if (line.entry_valid[other] && line.entry_offset[other] == line.entry_offset[entry]) begin
          duplicate_seen = 1'b1;
        end
      end

      done  = 1'b0;
      steps = 0;
      stop  = STOP_SPILL;
      while (!done) begin
        result.vector[entry][position] = 1'b1;
        if (line.bad[position] || line.unknown[position]) begin
          stop = line.bad[position] ? STOP_BAD : STOP_UNKNOWN;
          done = 1'b1;
        end else begin
          finish = position + int'(line.length[position]);
          if (finish >= LINE_BYTES) begin
            result.spill_valid[entry]  = 1'b1;
            result.spill_offset[entry] = SPILL_BITS'(finish - LINE_BYTES);
            done = 1'b1;
          end else begin
            position = finish;
          end
        end
        steps++;
      end

      if (stop == STOP_SPILL) begin
        spill_seen[finish-LINE_BYTES] = 1'b1;
        if (line.entry_offset[entry] < OFFSET_BITS'(SEGMENT_BYTES)) begin
          full_line_seen = 1'b1;
        end
      end
      if (stop == STOP_BAD && steps > 1) begin
        stop_bad_seen = 1'b1;
      end
      if (stop == STOP_UNKNOWN && steps > 1) begin
        stop_unknown_seen = 1'b1;
      end
    end
    return result;
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic int unsigned chance(int unsigned per_mille);
    return ($urandom_range(999) < per_mille) ? 1 : 0;
  endfunction

  function automatic line_t random_line();
    line_t       line;
    int unsigned style;
    int unsigned bad_rate;
    int unsigned unknown_rate;
    int unsigned pick;

    style        = $urandom_range(3);
    bad_rate     = $urandom_range(3) * 20;
    unknown_rate = $urandom_range(3) * 20;

    for (int position = 0; position < LINE_BYTES; position++) begin
      case (style)
        0:       line.length[position] = 4'($urandom_range(1, 15));
        1:       line.length[position] = 4'($urandom_range(1, 4));
        2:       line.length[position] = 4'($urandom_range(11, 15));
        default: line.length[position] = 4'($urandom_range(1, 8));
      endcase
      line.bad[position]     = chance(bad_rate) != 0;
      line.unknown[position] = chance(position >= LINE_BYTES - WINDOW_BYTES ? 4 * unknown_rate : unknown_rate) != 0;

      // Lengths under a flag carry no meaning
      if (line.bad[position] || line.unknown[position]) begin
        line.length[position] = 4'($urandom_range(15));
      end
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      line.entry_valid[entry] = chance(850) != 0;
      pick = $urandom_range(9);
      case (pick)
        0:       line.entry_offset[entry] = '0;
        1:       line.entry_offset[entry] = '1;
        2:       line.entry_offset[entry] = OFFSET_BITS'($urandom_range(LINE_BYTES - SEGMENT_BYTES, LINE_BYTES - 1));
        3:       line.entry_offset[entry] = entry > 0 ? line.entry_offset[0] : '0;
        default: line.entry_offset[entry] = OFFSET_BITS'($urandom_range(LINE_BYTES - 1));
      endcase
    end
    return line;
  endfunction

  // Single-byte instructions end exactly at the line end, and 15-byte ones
  // spill 14 from offset 63
  function automatic line_t uniform_line(logic [3:0] length);
    line_t line;

    line = '0;
    for (int position = 0; position < LINE_BYTES; position++) begin
      line.length[position] = length;
    end
    line.entry_valid = '1;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line.entry_offset[entry] = OFFSET_BITS'($urandom_range(LINE_BYTES - 1));
    end
    line.entry_offset[0] = '0;
    line.entry_offset[1] = '1;
    return line;
  endfunction

  task automatic drive(line_t line, bit valid);
    f3_valid        = valid;
    f3_length       = line.length;
    f3_bad          = line.bad;
    f3_unknown      = line.unknown;
    f3_entry_valid  = line.entry_valid;
    f3_entry_offset = line.entry_offset;
  endtask

  // ===========================================================================
  // Check
  // ===========================================================================

  task automatic check_output();
    bit due;
    bit mismatch;

    due = expected.size() > 0 && expected[0].due == cycle;

    if (f5_valid !== 1'b1 && f5_valid !== 1'b0) begin
      $display("cycle %0d: f5_valid is unknown", cycle);
      failed++;
    end else if (f5_valid && !due) begin
      $display("cycle %0d: f5_valid without a line", cycle);
      failed++;
    end else if (!f5_valid && due) begin
      $display("cycle %0d: line missing", cycle);
      void'(expected.pop_front());
      failed++;
    end else if (f5_valid) begin
      mismatch = f5_vector !== expected[0].vector || f5_spill_valid !== expected[0].spill_valid;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (expected[0].spill_valid[entry] && f5_spill_offset[entry] !== expected[0].spill_offset[entry]) begin
          mismatch = 1'b1;
        end
      end
      if (mismatch) begin
        if (failed < 10) begin
          for (int entry = 0; entry < ENTRIES; entry++) begin
            $display("cycle %0d entry %0d: vector %h spill %b/%0d, expected %h spill %b/%0d", cycle, entry,
                     f5_vector[entry], f5_spill_valid[entry], f5_spill_offset[entry],
                     expected[0].vector[entry], expected[0].spill_valid[entry], expected[0].spill_offset[entry]);
          end
        end
        failed++;
      end else begin
        passed++;
      end
      void'(expected.pop_front());
      if (last_valid_cycle + 1 == cycle) begin
        back_to_back_seen = 1'b1;
      end
      if (reset_release_cycle + LATENCY == cycle) begin
        after_reset_seen = 1'b1;
      end
      last_valid_cycle = cycle;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    line_t       line;
    result_t     result;
    int unsigned reset_left;
    int unsigned line_count;
    bit          first_reset;

    if (!$value$plusargs("lines=%d", line_count)) begin
      line_count = 20000;
    end

    cycle               = 0;
    lines               = 0;
    passed              = 0;
    failed              = 0;
    last_valid_cycle    = 0;
    reset_release_cycle = 0;
    reset_left          = 3;
    first_reset         = 1'b1;
    reset               = 1'b1;
    scan_enable         = 1'b0;
    drive(random_line(), 1'b0);

    while (lines < line_count || expected.size() > 0) begin
      @(negedge clk);
      cycle++;
      check_output();

      // Reset in traffic drops the lines in F3 and F4
      if (reset_left == 0 && lines < line_count && chance(1) != 0) begin
        reset_left = $urandom_range(1, 4);
        while (expected.size() > 0 && expected[$].due > cycle) begin
          void'(expected.pop_back());
          reset_drop_seen = 1'b1;
        end
      end

      if (reset_left > 0) begin
        reset_left--;
        reset = 1'b1;
        drive(random_line(), !first_reset && chance(500) != 0);
        if (reset_left == 0) begin
          reset_release_cycle = cycle + 1;
        end

        // Gates open in reset, so two reset edges without lines load every data register
        if (reset_left == 0 && first_reset) begin
          if ($isunknown({f5_vector, f5_spill_valid, f5_spill_offset})) begin
            $display("cycle %0d: outputs unknown after reset", cycle);
            failed++;
          end
          first_reset = 1'b0;
        end
        continue;
      end

      reset       = 1'b0;
      scan_enable = chance(50) != 0;
      if (lines < line_count && chance(850) != 0) begin
        case (lines)
          0:       line = uniform_line(1);
          1:       line = uniform_line(15);
          2:       line = uniform_line(3);
          default: line = random_line();
        endcase
        result     = resolve(line);
        result.due = cycle + LATENCY;
        expected.push_back(result);
        drive(line, 1'b1);
        lines++;
      end else begin
        drive(random_line(), 1'b0);
      end
    end

    repeat (LATENCY + 1) begin
      @(negedge clk);
      cycle++;
      check_output();
    end

    // Coverage
    if (offset_seen != '1) begin
      $display("entry offsets not seen: %h", ~offset_seen);
      failed++;
    end
    if (spill_seen != '1) begin
      $display("spill offsets not seen: %h", ~spill_seen);
      failed++;
    end
    if (!(stop_bad_seen && stop_unknown_seen && entry_bad_seen && entry_unknown_seen)) begin
      $display("stops not covered: %b%b%b%b", stop_bad_seen, stop_unknown_seen, entry_bad_seen, entry_unknown_seen);
      failed++;
    end
    if (!(duplicate_seen && invalid_seen && full_line_seen)) begin
      $display("entries not covered: %b%b%b", duplicate_seen, invalid_seen, full_line_seen);
      failed++;
    end
    if (!(back_to_back_seen && reset_drop_seen && after_reset_seen)) begin
      $display("sequences not covered: %b%b%b", back_to_back_seen, reset_drop_seen, after_reset_seen);
      failed++;
    end
    if (passed == 0) begin
      $display("no line checked");
      failed++;
    end

    $display("chain: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "chain resolver bench failed");
    end
    $finish;
  end

endmodule
