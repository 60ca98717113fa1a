// Time count and Gray register
module time_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] count,
  output logic [47:0] gray
);

  logic [47:0] count_q;
  logic [47:0] gray_q;

  // count every cycle and register its Gray code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      gray_q <= '0;
    end else begin
      count_q <= count_q + 48'd1;
      gray_q <= count_q ^ (count_q >> 1);
    end
  end

  assign count = count_q;
  assign gray = gray_q;

endmodule
