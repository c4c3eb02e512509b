// =============================================================================
// lpd_lookup.sv -- lookup pipeline from request to response
// =============================================================================

module lpd_lookup import lpd_pkg::*; (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_enable,

  // Request
  input  logic                                          lookup_valid,
  input  logic [SLOT_BITS-1:0]                          lookup_slot,
  input  logic [OFFSET_BITS-1:0]                        lookup_offset,

  // L0 status
  output logic [SLOT_BITS-1:0]                          l0_slot,
  input  logic                                          l0_in_flight,
  input  logic                                          lookup_enable,
  input  logic                                          sweep_active,
  output logic                                          l0_take,

  // Store
  output logic                                          l1_read,
  output logic [SLOT_BITS-1:0]                          l1_slot,
  input  logic [BANKS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] read_data,

  // Response
  output logic                                          response_valid,
  output logic                                          response_hit,
  output logic [LINE_BYTES-1:0]                         response_vector
);

  // ---------------------------------------------------------------------------
  // L0 pin registers
  // ---------------------------------------------------------------------------

  logic                   l0_valid;
  logic [OFFSET_BITS-1:0] l0_offset;

  always_ff @(posedge clk) begin
    l0_valid  <= rst_n & lookup_valid;
    l0_slot   <= lookup_slot;
    l0_offset <= lookup_offset;
  end

  // A lookup that will miss leaves its bank to the write queue
  assign l0_take = l0_valid & !l0_in_flight & lookup_enable & !sweep_active;

  // ---------------------------------------------------------------------------
  // L1 to L3
  // ---------------------------------------------------------------------------

  // The valid bits need no reset. A reset of the minimum length holds L0
  // invalid long enough to flush them.
  logic                   l1_valid;
  logic [OFFSET_BITS-1:0] l1_offset;
  logic                   l2_valid;
  logic                   l2_read;
  logic [BANK_BITS-1:0]   l2_bank;
  logic [OFFSET_BITS-1:0] l2_offset;
  logic                   l3_valid;
  logic                   l3_read;
  logic [OFFSET_BITS-1:0] l3_offset;

  always_ff @(posedge clk) begin
    l1_valid  <= l0_valid;
    l1_read   <= l0_take;
    l1_slot   <= l0_slot;
    l1_offset <= l0_offset;
    l2_valid  <= l1_valid;
    l2_read   <= l1_read;
    l2_bank   <= l1_slot[BANK_BITS-1:0];
    l2_offset <= l1_offset;
    l3_valid  <= l2_valid;
    l3_read   <= l2_read;
    l3_offset <= l2_offset;
  end

  // Lane registers after the bank multiplexer
  logic [ENTRIES-1:0][LINE_BYTES-1:0] l3_word;

  for (genvar v = 0; v < ENTRIES; v++) begin : g_lane
    logic                  lane_clk;
    logic [LINE_BYTES-1:0] word;

    lpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (l2_read),
      .test_enable (scan_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word <= read_data[l2_bank][v];
    end

    assign l3_word[v] = word;
  end

  // ---------------------------------------------------------------------------
  // L4 pick, mask and hit
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]    target_bit;
  logic [ENTRIES-1:0]    select;
  logic [LINE_BYTES-1:0] picked;
  logic [LINE_BYTES-1:0] mask;
  logic                  hit;
  logic                  hit_next;

  always_comb begin
    for (int v = 0; v < ENTRIES; v++) begin
      target_bit[v] = l3_word[v][l3_offset];
    end
  end

  // Lowest vector that holds the target
  always_comb begin
    for (int v = 0; v < ENTRIES; v++) begin
      select[v] = target_bit[v] & !(|(target_bit & ((ENTRIES'(1) << v) - 1'b1)));
    end
  end

  always_comb begin
    picked = '0;
    for (int v = 0; v < ENTRIES; v++) begin
      picked = picked | (l3_word[v] & {LINE_BYTES{select[v]}});
    end
  end

  assign mask     = {LINE_BYTES{1'b1}} << l3_offset;
  assign hit      = l3_valid & l3_read & (|target_bit);
  assign hit_next = rst_n & hit;

  always_ff @(posedge clk) begin
    response_valid  <= rst_n & l3_valid;
    response_hit    <= hit_next;
    response_vector <= picked & mask & {LINE_BYTES{hit_next}};
  end

endmodule
