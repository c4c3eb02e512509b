// =============================================================================
// lpd_decode_select.sv -- run length and body pick per offset
// =============================================================================

module lpd_decode_select #(
  parameter int OFFSETS = 64,
  parameter int SPAN    = OFFSETS + 16,
  parameter int WIDTH   = 11
)(
  input  logic [SPAN-1:0]               prefix,
  input  logic [SPAN-1:0][WIDTH-1:0]    body,
  output logic [OFFSETS-1:0][3:0]       run,
  output logic [OFFSETS-1:0][WIDTH-1:0] picked
);

  logic [SPAN-1:0]             open2;
  logic [SPAN-1:0]             open4;
  logic [SPAN-1:0]             open8;
  logic [SPAN-1:0][WIDTH-1:0]  pick2;
  logic [SPAN-1:0][WIDTH-1:0]  pick4;
  logic [SPAN-1:0][WIDTH-1:0]  pick8;

  // ---------------------------------------------------------------------------
  // Shared scan
  // ---------------------------------------------------------------------------

  // Each level picks the body after the first non-prefix byte within 2, 4 or
  // 8 positions, skipping a block that holds only prefixes.

  for (genvar p = 0; p < SPAN; p++) begin : g_scan
    if (p + 1 < SPAN) begin : g_two
      assign open2[p] = prefix[p] & prefix[p+1];
      assign pick2[p] = prefix[p] ? body[p+1] : body[p];
    end else begin : g_two_edge
      assign open2[p] = 1'b0;
      assign pick2[p] = body[p];
    end

    if (p + 2 < SPAN) begin : g_four
      assign open4[p] = open2[p] & open2[p+2];
      assign pick4[p] = open2[p] ? pick2[p+2] : pick2[p];
    end else begin : g_four_edge
      assign open4[p] = 1'b0;
      assign pick4[p] = pick2[p];
    end

    if (p + 4 < SPAN) begin : g_eight
      assign open8[p] = open4[p] & open4[p+4];
      assign pick8[p] = open4[p] ? pick4[p+4] : pick4[p];
    end else begin : g_eight_edge
      assign open8[p] = 1'b0;
      assign pick8[p] = pick4[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Offsets
  // ---------------------------------------------------------------------------

  for (genvar o = 0; o < OFFSETS; o++) begin : g_offset
    logic [15:0] leading;
    logic [3:0]  count;

    assign picked[o] = open8[o] ? pick8[o+8] : pick8[o];

    // Thermometer of the leading prefixes, bit i set when bytes 0 to i-1 are
    // all prefixes
    assign leading[0] = 1'b1;
    for (genvar i = 1; i < 16; i++) begin : g_leading
      localparam int P8 = o;
      localparam int P4 = P8 + 8 * ((i >> 3) & 1);
      localparam int P2 = P4 + 4 * ((i >> 2) & 1);
      localparam int P1 = P2 + 2 * ((i >> 1) & 1);
      assign leading[i] = (((i >> 3) & 1) == 0 || open8[P8])
                        & (((i >> 2) & 1) == 0 || open4[P4])
                        & (((i >> 1) & 1) == 0 || open2[P2])
                        & ((i & 1) == 0 || prefix[P1]);
    end

    // The run ends where the thermometer does
    always_comb begin
      count = 4'd0;
      for (int i = 1; i < 16; i++) begin
        if (leading[i] & ((i == 15) || !leading[(i + 1) % 16])) begin
          count = count | 4'(i);
        end
      end
    end

    assign run[o] = count;
  end

endmodule
