// Code and record memory wrapper
module sram_256x32 (
  input  logic        test_mode,
  input  logic        scan_en,

  // port 0, read and write
  input  logic        clk_0,
  input  logic        select_0,
  input  logic        write_0,
  input  logic [3:0]  wmask_0,
  input  logic [7:0]  addr_0,
  input  logic [31:0] wdata_0,
  output logic [31:0] rdata_0,

  // port 1, read only
  input  logic        clk_1,
  input  logic        select_1,
  input  logic [7:0]  addr_1,
  output logic [31:0] rdata_1
);

  // Clock each port only in the cycles that select it. The memory's
  // Liberty charges every clock edge, selected or not, and a deselected
  // port neither reads nor writes, so its edges serve nothing. The
  // enable is the port's select as the memory takes it, and the gate
  // opens for every edge while scan shifts.
  logic        enable_0;
  logic        gated_clk_0;
  logic        enable_1;
  logic        gated_clk_1;

  assign enable_0 = select_0 & ~test_mode;

  clock_gate u_gate_0 (
    .clk      (clk_0),
    .enable   (enable_0),
    .scan_en  (scan_en),
    .gated_clk(gated_clk_0)
  );

  assign enable_1 = select_1 & ~test_mode;

  clock_gate u_gate_1 (
    .clk      (clk_1),
    .enable   (enable_1),
    .scan_en  (scan_en),
    .gated_clk(gated_clk_1)
  );

  // deselect every port in test mode
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (gated_clk_0),
    .csb0  (~enable_0),
    .web0  (~write_0),
    .wmask0(wmask_0),
    .addr0 (addr_0),
    .din0  (wdata_0),
    .dout0 (rdata_0),
    .clk1  (gated_clk_1),
    .csb1  (~enable_1),
    .addr1 (addr_1),
    .dout1 (rdata_1)
  );

endmodule
