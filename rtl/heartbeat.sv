// Domain heartbeat
module heartbeat (
  input  logic clk,
  input  logic rst_n,
  output logic beat
);

  logic [2:0] count_q;
  logic       beat_q;

  // toggle every eight cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 3'd0;
      beat_q <= 1'b0;
    end else begin
      count_q <= count_q + 3'd1;
      if (count_q == 3'd7) begin
        beat_q <= ~beat_q;
      end
    end
  end

  assign beat = beat_q;

endmodule
