// Register loaded through a clock gate
module gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;
  logic [WIDTH-1:0] value_q;

  // gate the clock with the load
  clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // load all bits on one gated edge
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= '0;
    end else begin
      value_q <= d;
    end
  end

  assign q = value_q;

endmodule
