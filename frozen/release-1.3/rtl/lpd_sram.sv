// =============================================================================
// lpd_sram.sv -- one 256x64 macro with its clock gate
// =============================================================================

module lpd_sram import lpd_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  chip_enable,
  input  logic                  write_enable,
  input  logic [ROW_BITS-1:0]   address,
  input  logic [LINE_BYTES-1:0] write_data,
  output logic [LINE_BYTES-1:0] read_data
);

  logic gated_clk;

  lpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable | reset),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Scan shift clocks the macro, so its enables are held low to keep the store
  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable & !scan_enable),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (chip_enable & !scan_enable)
  );

endmodule
