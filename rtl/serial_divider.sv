// Serial restoring divider
module serial_divider #(
  parameter int DIVIDEND_WIDTH = 40,
  parameter int DIVISOR_WIDTH = 11
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

  logic [COUNT_WIDTH-1:0]   steps_left;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH-1:0] divisor_q;
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [DIVISOR_WIDTH+1:0] trial;
  logic                     fits;
  logic                     busy;

  // shift in the next dividend bit and try the subtraction
  assign shifted = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign trial = {1'b0, shifted} - {2'b00, divisor_q};
  assign fits = ~trial[DIVISOR_WIDTH+1];

  // count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= (steps_left == COUNT_WIDTH'(1));
      if (start) begin
        steps_left <= COUNT_WIDTH'(DIVIDEND_WIDTH);
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 1'b1;
      end
    end
  end

  assign busy = (steps_left != '0);

  // step the remainder and the quotient
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      quotient <= dividend;
      divisor_q <= divisor;
    end else if (busy) begin
      if (fits) begin
        remainder <= trial[DIVISOR_WIDTH-1:0];
      end else begin
        remainder <= shifted[DIVISOR_WIDTH-1:0];
      end
      quotient <= {quotient[DIVIDEND_WIDTH-2:0], fits};
    end
  end

endmodule
