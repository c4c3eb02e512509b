// =============================================================================
// lpd_chain_segment.sv -- local start chains of one 16-byte segment
// =============================================================================

module lpd_chain_segment
  import lpd_pkg::*;
(
  input  logic                                        clk,
  input  logic [SEGMENT_BYTES-1:0][3:0]               length,
  input  logic [SEGMENT_BYTES-1:0]                    bad,
  input  logic [SEGMENT_BYTES-1:0]                    unknown,
  output logic [SEGMENT_BYTES-1:0][SEGMENT_BYTES-1:0] reach_q,
  output logic [SEGMENT_BYTES-1:0][WINDOW_BYTES-1:0]  exit_q
);

  logic [SEGMENT_BYTES-1:0][SEGMENT_BYTES-1:0] reach;
  logic [SEGMENT_BYTES-1:0][WINDOW_BYTES-1:0]  exits;
  logic [WINDOW_BYTES-1:0]                     merged_exit;

  // ---------------------------------------------------------------------------
  // Block merge
  // ---------------------------------------------------------------------------

  // Exit bit d of a start means that its chain leaves the block d bytes past
  // the block end. A merge follows each low exit that lands in the high block
  // through the high block's chains, which keeps the depth at log2 of the
  // segment instead of its length.
  always_comb begin
    reach = '0;
    exits = '0;

    // Single-byte blocks
    for (int position = 0; position < SEGMENT_BYTES; position++) begin
      reach[position][position] = 1'b1;
      for (int distance = 0; distance < WINDOW_BYTES; distance++) begin
        exits[position][distance] = !bad[position] & !unknown[position] & (length[position] == 4'(distance + 1));
      end
    end

    // Pairs, quads, halves, segment
    for (int half = 1; half < SEGMENT_BYTES; half = half * 2) begin
      for (int base = 0; base < SEGMENT_BYTES; base = base + 2 * half) begin
        for (int first = base; first < base + half; first++) begin
          merged_exit = '0;

          for (int distance = half; distance < WINDOW_BYTES; distance++) begin
            merged_exit[distance-half] = exits[first][distance];
          end

          for (int landing = 0; landing < half; landing++) begin
            for (int column = landing; column < half; column++) begin
              reach[first][base+half+column] |= exits[first][landing] & reach[base+half+landing][base+half+column];
            end
            merged_exit |= exits[base+half+landing] & {WINDOW_BYTES{exits[first][landing]}};
          end

          exits[first] = merged_exit;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // F4 registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    exit_q <= exits;
  end

  // Only the bits above the diagonal are stored, because the rest are constant
  for (genvar row = 0; row < SEGMENT_BYTES - 1; row++) begin : g_row
    logic [SEGMENT_BYTES-2-row:0] later_q;

    always_ff @(posedge clk) begin
      later_q <= reach[row][SEGMENT_BYTES-1:row+1];
    end

    assign reach_q[row] = SEGMENT_BYTES'({later_q, 1'b1}) << row;
  end

  assign reach_q[SEGMENT_BYTES-1] = {1'b1, {(SEGMENT_BYTES-1){1'b0}}};

endmodule
