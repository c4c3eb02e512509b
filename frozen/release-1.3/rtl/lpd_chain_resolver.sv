// =============================================================================
// lpd_chain_resolver.sv -- start vectors and spills of the four entries
// =============================================================================

module lpd_chain_resolver
  import lpd_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_enable,
  input  logic                                f3_valid,
  input  logic [LINE_BYTES-1:0][3:0]          f3_length,
  input  logic [LINE_BYTES-1:0]               f3_bad,
  input  logic [LINE_BYTES-1:0]               f3_unknown,
  input  logic [ENTRIES-1:0]                  f3_entry_valid,
  input  logic [ENTRIES-1:0][OFFSET_BITS-1:0] f3_entry_offset,
  output logic                                f5_valid,
  output logic [ENTRIES-1:0][LINE_BYTES-1:0]  f5_vector,
  output logic [ENTRIES-1:0]                  f5_spill_valid,
  output logic [ENTRIES-1:0][SPILL_BITS-1:0]  f5_spill_offset
);

  localparam int LAST_SEGMENT = SEGMENTS - 1;
  localparam int SPILL_CODE   = SPILL_BITS + 1;
  localparam int BYTE_BITS    = 4;

  logic                                                      f4_valid;
  logic                                                      f4_enable;
  logic                                                      f5_enable;
  logic [SEGMENTS-1:0]                                       f4_clk;
  logic [SEGMENTS-1:0]                                       f5_clk;
  logic [ENTRIES-1:0][SEGMENTS-1:0]                          entry_segment;
  logic [ENTRIES-1:0][SEGMENT_BYTES-1:0]                     entry_byte;
  logic [ENTRIES-1:0][SEGMENTS-1:0]                          f4_entry_segment;
  logic [ENTRIES-1:0][SEGMENT_BYTES-1:0]                     f4_entry_byte;
  logic [SEGMENTS-1:0][SEGMENT_BYTES-1:0][SEGMENT_BYTES-1:0] f4_reach;
  logic [SEGMENTS-1:0][SEGMENT_BYTES-1:0][WINDOW_BYTES-1:0]  f4_exit;
  logic [SEGMENT_BYTES-1:0][SPILL_CODE-1:0]                  spill_code;
  logic [SEGMENTS-1:0][ENTRIES-1:0][SEGMENT_BYTES-1:0]       incoming;
  logic [SEGMENTS-1:0][ENTRIES-1:0][SEGMENT_BYTES-1:0]       starts;
  logic [LAST_SEGMENT-1:0][ENTRIES-1:0][WINDOW_BYTES-1:0]    outgoing;
  logic [ENTRIES-1:0][SPILL_CODE-1:0]                        spill;

  // ===========================================================================
  // Valid pipeline and clock gates
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
    end else begin
      f4_valid <= f3_valid;
      f5_valid <= f4_valid;
    end
  end

  assign f4_enable = f3_valid | reset;
  assign f5_enable = f4_valid | reset;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_gate
    lpd_clock_gate u_f4_gate (
      .clk         (clk),
      .enable      (f4_enable),
      .test_enable (scan_enable),
      .gated_clk   (f4_clk[segment])
    );

    lpd_clock_gate u_f5_gate (
      .clk         (clk),
      .enable      (f5_enable),
      .test_enable (scan_enable),
      .gated_clk   (f5_clk[segment])
    );
  end

  // ===========================================================================
  // F4: local chains
  // ===========================================================================

  // Entry decode
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_segment[entry] = {SEGMENTS{f3_entry_valid[entry]}} & (SEGMENTS'(1) << f3_entry_offset[entry][OFFSET_BITS-1:BYTE_BITS]);
      entry_byte[entry]    = SEGMENT_BYTES'(1) << f3_entry_offset[entry][BYTE_BITS-1:0];
    end
  end

  // Entries are decoded in F4 to keep the decoder out of the F5 walk. Their
  // registers share the gate of segment 0.
  always_ff @(posedge f4_clk[0]) begin
    f4_entry_segment <= entry_segment;
    f4_entry_byte    <= entry_byte;
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    lpd_chain_segment u_segment (
      .clk     (f4_clk[segment]),
      .length  (f3_length[segment*SEGMENT_BYTES +: SEGMENT_BYTES]),
      .bad     (f3_bad[segment*SEGMENT_BYTES +: SEGMENT_BYTES]),
      .unknown (f3_unknown[segment*SEGMENT_BYTES +: SEGMENT_BYTES]),
      .reach_q (f4_reach[segment]),
      .exit_q  (f4_exit[segment])
    );
  end

  // ===========================================================================
  // F5: entry walk
  // ===========================================================================

  // Spill codes of the last segment
  // They are encoded here, in parallel with the walk, because encoding them in
  // F4 adds three levels behind the deepest merge.
  always_comb begin
    spill_code = '0;
    for (int first = 0; first < SEGMENT_BYTES; first++) begin
      spill_code[first][SPILL_BITS] = |f4_exit[LAST_SEGMENT][first];
      for (int distance = 0; distance < WINDOW_BYTES; distance++) begin
        spill_code[first][SPILL_BITS-1:0] |= SPILL_BITS'(distance) & {SPILL_BITS{f4_exit[LAST_SEGMENT][first][distance]}};
      end
    end
  end

  // Segment walk
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      incoming[0][entry] = f4_entry_byte[entry] & {SEGMENT_BYTES{f4_entry_segment[entry][0]}};
      for (int segment = 1; segment < SEGMENTS; segment++) begin
        incoming[segment][entry] = f4_entry_byte[entry] & {SEGMENT_BYTES{f4_entry_segment[entry][segment]}};
        incoming[segment][entry] |= SEGMENT_BYTES'(outgoing[segment-1][entry]);
      end
    end
  end

  for (genvar segment = 0; segment < LAST_SEGMENT; segment++) begin : g_select
    lpd_chain_select u_select (
      .incoming (incoming[segment]),
      .reach    (f4_reach[segment]),
      .exits    (f4_exit[segment]),
      .starts   (starts[segment]),
      .outgoing (outgoing[segment])
    );
  end

  lpd_chain_select #(
    .EXIT_BITS (SPILL_CODE)
  ) u_last_select (
    .incoming (incoming[LAST_SEGMENT]),
    .reach    (f4_reach[LAST_SEGMENT]),
    .exits    (spill_code),
    .starts   (starts[LAST_SEGMENT]),
    .outgoing (spill)
  );

  // F5 registers
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_vector
    logic [ENTRIES-1:0][SEGMENT_BYTES-1:0] vector_q;

    always_ff @(posedge f5_clk[segment]) begin
      vector_q <= starts[segment];
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign f5_vector[entry][segment*SEGMENT_BYTES +: SEGMENT_BYTES] = vector_q[entry];
    end
  end

  always_ff @(posedge f5_clk[LAST_SEGMENT]) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      f5_spill_valid[entry]  <= spill[entry][SPILL_BITS];
      f5_spill_offset[entry] <= spill[entry][SPILL_BITS-1:0];
    end
  end

endmodule
