// =============================================================================
// lpd_chain_select.sv -- one segment of the per-entry chain walk
// =============================================================================

module lpd_chain_select
  import lpd_pkg::*;
#(
  parameter int EXIT_BITS = WINDOW_BYTES
)(
  input  logic [ENTRIES-1:0][SEGMENT_BYTES-1:0]       incoming,
  input  logic [SEGMENT_BYTES-1:0][SEGMENT_BYTES-1:0] reach,
  input  logic [SEGMENT_BYTES-1:0][EXIT_BITS-1:0]     exits,
  output logic [ENTRIES-1:0][SEGMENT_BYTES-1:0]       starts,
  output logic [ENTRIES-1:0][EXIT_BITS-1:0]           outgoing
);

  // At most one incoming bit is set, so an AND-OR picks the row
  always_comb begin
    starts   = '0;
    outgoing = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int first = 0; first < SEGMENT_BYTES; first++) begin
        starts[entry]   |= reach[first] & {SEGMENT_BYTES{incoming[entry][first]}};
        outgoing[entry] |= exits[first] & {EXIT_BITS{incoming[entry][first]}};
      end
    end
  end

endmodule
