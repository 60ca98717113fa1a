// Complex mixer for one sample
module complex_mixer (
  input  logic              clk,
  input  logic signed [7:0] sample,
  input  logic signed [5:0] cos_value,
  input  logic signed [5:0] sin_negated,
  output logic signed [7:0] in_phase,
  output logic signed [7:0] quadrature
);

  logic signed [3:0]  cos_low;
  logic signed [2:0]  cos_high;
  logic signed [3:0]  sin_low;
  logic signed [2:0]  sin_high;
  logic signed [10:0] cos_low_product_q;
  logic signed [10:0] cos_high_product_q;
  logic signed [10:0] sin_low_product_q;
  logic signed [10:0] sin_high_product_q;
  logic signed [12:0] cos_product;
  logic signed [12:0] sin_product;
  logic signed [7:0]  in_phase_q;
  logic signed [7:0]  quadrature_q;

  // split each coefficient into three-bit digits
  assign cos_low = {1'b0, cos_value[2:0]};
  assign cos_high = cos_value[5:3];
  assign sin_low = {1'b0, sin_negated[2:0]};
  assign sin_high = sin_negated[5:3];

  // form partial products
  always_ff @(posedge clk) begin
    cos_low_product_q <= sample * cos_low;
    cos_high_product_q <= sample * cos_high;
    sin_low_product_q <= sample * sin_low;
    sin_high_product_q <= sample * sin_high;
  end

  // Add the partial products modulo 2^13, which holds every product of the table.
  assign cos_product = {{2{cos_low_product_q[10]}}, cos_low_product_q} + {cos_high_product_q[9:0], 3'b000};
  assign sin_product = {{2{sin_low_product_q[10]}}, sin_low_product_q} + {sin_high_product_q[9:0], 3'b000};

  // scale by 1/32, rounding down
  always_ff @(posedge clk) begin
    in_phase_q <= cos_product[12:5];
    quadrature_q <= sin_product[12:5];
  end

  assign in_phase = in_phase_q;
  assign quadrature = quadrature_q;

endmodule
