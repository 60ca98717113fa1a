// Reset synchronizer, eight stages
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [7:0] stage_q;

  // assert at once, release on the eighth clean edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_q <= 8'h00;
    end else begin
      stage_q <= {stage_q[6:0], 1'b1};
    end
  end

  // hold the reset inactive in test mode
  assign rst_n = stage_q[7] | test_mode;

endmodule
