// Gray to binary conversion
module gray_to_binary #(
  parameter int WIDTH = 7
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  localparam int STEPS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [0:STEPS];

  // fold in the higher bits in log2(WIDTH) XOR levels
  assign prefix[0] = gray;
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    assign prefix[s+1] = prefix[s] ^ (prefix[s] >> (1 << s));
  end

  assign binary = prefix[STEPS];

endmodule
