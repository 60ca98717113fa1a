// Watch a peer's heartbeat
module stop_monitor #(
  parameter int TIMEOUT = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_beat,
  output logic peer_stopped,
  output logic peer_changed
);

  localparam int WIDTH = $clog2(TIMEOUT + 1);

  logic             beat_sync;
  logic             beat_last_q;
  logic [WIDTH-1:0] quiet_q;
  logic             stopped_q;
  logic [1:0]       settle_q;
  logic             settled;

  sync_cell u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (peer_beat),
    .q    (beat_sync)
  );

  // take the first heartbeat level after reset as the start, not as a change
  // The synchronizer leaves reset at 0, so a peer that stopped with its
  // heartbeat high would otherwise look alive for one change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  assign settled = settle_q == 2'd3;
  assign peer_changed = settled & (beat_sync ^ beat_last_q);

  // count cycles without a change, flag at the time-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_last_q <= 1'b0;
      quiet_q <= '0;
      stopped_q <= 1'b0;
    end else begin
      beat_last_q <= beat_sync;
      if (peer_changed) begin
        quiet_q <= '0;
        stopped_q <= 1'b0;
      end else if (quiet_q == WIDTH'(TIMEOUT)) begin
        stopped_q <= 1'b1;
      end else begin
        quiet_q <= quiet_q + 1'b1;
      end
    end
  end

  assign peer_stopped = stopped_q;

endmodule
