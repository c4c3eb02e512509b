// =============================================================================
// lpd_reset.sv -- reset distribution pipeline
// =============================================================================

module lpd_reset (
  input  logic clk,
  input  logic rst_n,
  output logic fill_reset,
  output logic decode_reset,
  output logic chain_reset,
  output logic queue_reset,
  output logic store_reset
);

  logic reset_first;

  // First stage at the pin
  always_ff @(posedge clk) begin
    reset_first <= !rst_n;
  end

  // Second stage, one flop per unit
  always_ff @(posedge clk) begin
    fill_reset   <= reset_first;
    decode_reset <= reset_first;
    chain_reset  <= reset_first;
    queue_reset  <= reset_first;
    store_reset  <= reset_first;
  end

endmodule
