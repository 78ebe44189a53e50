module sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        test_select,
  input  logic        test_enable,
  input  logic        test_write,
  input  logic [7:0]  test_address,
  input  logic [63:0] test_write_data
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  // self-test multiplexer
  assign macro_enable = test_select ? test_enable : enable;
  assign macro_write = test_select ? test_write : write;
  assign macro_address = test_select ? test_address : address;
  assign macro_write_data = test_select ? test_write_data : write_data;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
