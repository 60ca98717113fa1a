// Bridge half in clk_apb
module bridge_initiator #(
  parameter int TIMEOUT = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // crossing reset and peer watch
  input  logic        raw_near_rst_n,
  input  logic        raw_far_rst_n,
  input  logic        far_stop,
  input  logic        far_beat,
  output logic        stop,
  output logic        closed,

  // slave side
  input  logic        want,
  input  logic        timeout,
  input  logic        write,
  input  logic [4:0]  addr,
  input  logic [31:0] wdata,
  output logic        sent,
  output logic        acked,

  // far side
  output logic        req,
  output logic        write_held,
  output logic [4:0]  addr_held,
  output logic [31:0] wdata_held,
  input  logic        ack
);

  logic        cross_rst_n;
  logic        peer_stopped;
  logic        peer_changed;
  logic        hold_q;
  logic        ack_sync;
  logic        req_q;
  logic        launch;
  logic        write_q;
  logic [4:0]  addr_q;
  logic [31:0] wdata_q;

  // clear both halves on either reset or stop flag
  crossing_reset u_cross_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .near_rst_n(raw_near_rst_n),
    .far_rst_n (raw_far_rst_n),
    .near_stop (stop),
    .far_stop  (far_stop),
    .rst_n     (cross_rst_n)
  );

  // watch the far heartbeat
  stop_monitor #(
    .TIMEOUT(TIMEOUT)
  ) u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .peer_beat   (far_beat),
    .peer_stopped(peer_stopped),
    .peer_changed(peer_changed)
  );

  // hold the crossing closed after a time-out until the peer beats again
  // It also starts closed, so that the bridges read closed right after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
    end else if (timeout && req_q) begin
      hold_q <= 1'b1;
    end else if (peer_changed) begin
      hold_q <= 1'b0;
    end
  end

  assign stop = peer_stopped | hold_q;
  assign closed = ~cross_rst_n | stop;

  // synchronize the acknowledge
  sync_cell u_ack_sync (
    .clk  (clk),
    .rst_n(cross_rst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  // raise the request once the last acknowledge has fallen
  assign launch = want & ~closed & ~req_q & ~ack_sync;

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // hold the address and data with the request
  always_ff @(posedge clk) begin
    if (launch) begin
      write_q <= write;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  assign sent = req_q;
  assign acked = ack_sync;
  assign req = req_q;
  assign write_held = write_q;
  assign addr_held = addr_q;
  assign wdata_held = wdata_q;

endmodule
