// Acquisition squarer
module acq_squarer (
  input  logic        clk,
  input  logic [11:0] scaled,
  output logic [22:0] square
);

  logic [11:0] magnitude;
  logic [5:0]  high;
  logic [5:0]  low;
  logic [10:0] high_high;
  logic [10:0] high_low;
  logic [11:0] low_low;

  // take the magnitude
  assign magnitude = scaled[11] ? -scaled : scaled;
  assign high = magnitude[11:6];
  assign low = magnitude[5:0];

  // form the partial products
  always_ff @(posedge clk) begin
    high_high <= 11'(high * high);
    high_low <= 11'(high * low);
    low_low <= low * low;
  end

  // add them
  always_ff @(posedge clk) begin
    square <= {high_high, 12'd0} + {4'd0, high_low, 7'd0} + {11'd0, low_low};
  end

endmodule
