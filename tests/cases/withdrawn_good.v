// ==============================================================================
// withdrawn_good.v -- store bank built on two 256x64 SRAMs
// ==============================================================================

module store_bank (clk, chip_enable, write_enable, row, write_data, read_data);
  input clk;
  input chip_enable;
  input write_enable;
  input [7:0] row;
  input [127:0] write_data;
  output [127:0] read_data;

  fakeram_256x64 u_low (.clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in(write_data[63:0]),
    .rd_out(read_data[63:0]));
  fakeram_256x64 u_high (.clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in(write_data[127:64]),
    .rd_out(read_data[127:64]));
endmodule
