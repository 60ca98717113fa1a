// clk_pay registers
module pay_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bridge access
  input  logic        strobe,
  input  logic        write,
  input  logic [4:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        error,

  // link status
  input  logic [31:0] delivered,
  input  logic [6:0]  pay_level
);

  localparam logic [4:0] DELIVERED = 5'd0;
  localparam logic [4:0] PAY_LEVEL = 5'd1;
  localparam logic [4:0] PAY_SCRATCH = 5'd2;

  logic [31:0] scratch;

  gated_register #(.WIDTH(32)) u_scratch (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(strobe && write && addr == PAY_SCRATCH),
    .d(wdata),
    .q(scratch)
  );

  // select the read data
  always_comb begin
    case (addr)
      DELIVERED: rdata = delivered;
      PAY_LEVEL: rdata = {25'd0, pay_level};
      PAY_SCRATCH: rdata = scratch;
      default: rdata = 32'd0;
    endcase
  end

  // refuse unmapped addresses and writes to read-only registers
  assign error = write ? (addr != PAY_SCRATCH) : (addr > PAY_SCRATCH);

endmodule
