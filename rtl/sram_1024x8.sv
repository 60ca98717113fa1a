// Snapshot memory wrapper
module sram_1024x8 (
  input  logic        test_mode,

  // port 0, read and write
  input  logic        clk_0,
  input  logic        select_0,
  input  logic        write_0,
  input  logic [9:0]  addr_0,
  input  logic [7:0] wdata_0,
  output logic [7:0] rdata_0,

  // port 1, read only
  input  logic        clk_1,
  input  logic        select_1,
  input  logic [9:0]  addr_1,
  output logic [7:0] rdata_1
);

  // deselect every port in test mode
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (clk_0),
    .csb0  (~(select_0 & ~test_mode)),
    .web0  (~write_0),
    .wmask0(1'b1),
    .addr0 (addr_0),
    .din0  (wdata_0),
    .dout0 (rdata_0),
    .clk1  (clk_1),
    .csb1  (~(select_1 & ~test_mode)),
    .addr1 (addr_1),
    .dout1 (rdata_1)
  );

endmodule
