// ==============================================================================
// withdrawn_bad.v -- store bank built on the withdrawn SRAM shape
// ==============================================================================

module store_bank (clk, chip_enable, write_enable, row, write_data, read_data);
  input clk;
  input chip_enable;
  input write_enable;
  input [7:0] row;
  input [127:0] write_data;
  output [127:0] read_data;

  fakeram_256x128 u_macro (.clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data));
endmodule
