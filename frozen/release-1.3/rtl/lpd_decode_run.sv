// =============================================================================
// lpd_decode_run.sv -- prefix run summary at every offset
// =============================================================================

module lpd_decode_run #(
  parameter int OFFSETS = 64,
  parameter int SPAN    = OFFSETS + 16
)(
  input  logic [SPAN-1:0]         prefix,
  input  logic [SPAN-1:0]         legacy,
  input  logic [SPAN-1:0]         operand_size,
  input  logic [SPAN-1:0]         address_size,
  input  logic [OFFSETS-1:0][3:0] limit,
  output logic [OFFSETS-1:0]      operand_seen,
  output logic [OFFSETS-1:0]      address_seen,
  output logic [OFFSETS-1:0]      prefix_bad
);

  logic [SPAN-1:0]      open2;
  logic [SPAN-1:0]      open4;
  logic [SPAN-1:0]      open8;
  logic [SPAN-1:0]      operand2;
  logic [SPAN-1:0]      operand4;
  logic [SPAN-1:0]      operand8;
  logic [SPAN-1:0]      address2;
  logic [SPAN-1:0]      address4;
  logic [SPAN-1:0]      address8;
  logic [SPAN-1:0][1:0] count2;
  logic [SPAN-1:0][2:0] count4;
  logic [SPAN-1:0][3:0] count8;

  // ---------------------------------------------------------------------------
  // Shared blocks
  // ---------------------------------------------------------------------------

  // A block of 2, 4 or 8 positions is shared by every offset that covers it.
  // It is open when all its bytes are prefixes, and it records the 66, 67 and
  // legacy prefixes of the run that starts at its first byte.
  for (genvar p = 0; p < SPAN; p++) begin : g_block
    if (p + 1 < SPAN) begin : g_two
      assign open2[p]    = prefix[p] & prefix[p+1];
      assign operand2[p] = operand_size[p] | (prefix[p] & operand_size[p+1]);
      assign address2[p] = address_size[p] | (prefix[p] & address_size[p+1]);
      assign count2[p]   = {1'b0, legacy[p]} + {1'b0, prefix[p] & legacy[p+1]};
    end else begin : g_two_edge
      assign open2[p]    = 1'b0;
      assign operand2[p] = operand_size[p];
      assign address2[p] = address_size[p];
      assign count2[p]   = {1'b0, legacy[p]};
    end

    if (p + 2 < SPAN) begin : g_four
      assign open4[p]    = open2[p] & open2[p+2];
      assign operand4[p] = operand2[p] | (open2[p] & operand2[p+2]);
      assign address4[p] = address2[p] | (open2[p] & address2[p+2]);
      assign count4[p]   = {1'b0, count2[p]} + (open2[p] ? {1'b0, count2[p+2]} : 3'd0);
    end else begin : g_four_edge
      assign open4[p]    = 1'b0;
      assign operand4[p] = operand2[p];
      assign address4[p] = address2[p];
      assign count4[p]   = {1'b0, count2[p]};
    end

    if (p + 4 < SPAN) begin : g_eight
      assign open8[p]    = open4[p] & open4[p+4];
      assign operand8[p] = operand4[p] | (open4[p] & operand4[p+4]);
      assign address8[p] = address4[p] | (open4[p] & address4[p+4]);
      assign count8[p]   = {1'b0, count4[p]} + (open4[p] ? {1'b0, count4[p+4]} : 4'd0);
    end else begin : g_eight_edge
      assign open8[p]    = 1'b0;
      assign operand8[p] = operand4[p];
      assign address8[p] = address4[p];
      assign count8[p]   = {1'b0, count4[p]};
    end
  end

  // ---------------------------------------------------------------------------
  // Offsets
  // ---------------------------------------------------------------------------

  // A limit of 15 needs no clamp to 14, and a run of 15 needs no check here.
  // Fifteen prefixes leave no room for an opcode, so the length comes out
  // above 15 and the decode is bad in F3.
  for (genvar o = 0; o < OFFSETS; o++) begin : g_offset
    logic [4:0] count;

    assign operand_seen[o] = operand8[o] | (open8[o] & operand8[o+8]);
    assign address_seen[o] = address8[o] | (open8[o] & address8[o+8]);
    assign count           = {1'b0, count8[o]} + (open8[o] ? {1'b0, count8[o+8]} : 5'd0);
    assign prefix_bad[o]   = (count > {1'b0, limit[o]});
  end

endmodule
