// clk_ref registers
module ref_regs (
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

  // time count
  input  logic [47:0] time_count
);

  localparam logic [4:0] TIME_LO = 5'd0;
  localparam logic [4:0] TIME_HI = 5'd1;
  localparam logic [4:0] REF_SCRATCH = 5'd2;

  logic [15:0] time_high;
  logic [31:0] scratch;

  // copy the high bits in the cycle that reads the low bits
  gated_register #(.WIDTH(16)) u_time_high (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(strobe && !write && addr == TIME_LO),
    .d(time_count[47:32]),
    .q(time_high)
  );

  gated_register #(.WIDTH(32)) u_scratch (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(strobe && write && addr == REF_SCRATCH),
    .d(wdata),
    .q(scratch)
  );

  // select the read data
  always_comb begin
    case (addr)
      TIME_LO: rdata = time_count[31:0];
      TIME_HI: rdata = {16'd0, time_high};
      REF_SCRATCH: rdata = scratch;
      default: rdata = 32'd0;
    endcase
  end

  // refuse unmapped addresses and writes to read-only registers
  assign error = write ? (addr != REF_SCRATCH) : (addr > REF_SCRATCH);

endmodule
