// Crossing reset of one half
module crossing_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic near_rst_n,
  input  logic far_rst_n,
  input  logic near_stop,
  input  logic far_stop,
  output logic rst_n
);

  logic clear_n;

  // Either raw reset or either stop flag clears both halves. Scan shift holds the
  // clear off, since the stop flags are on the chains and toggle while they shift.
  assign clear_n = (near_rst_n & far_rst_n & ~near_stop & ~far_stop) | test_mode;

  reset_sync u_sync (
    .clk        (clk),
    .rst_async_n(clear_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

endmodule
