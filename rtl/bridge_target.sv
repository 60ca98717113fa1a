// Bridge half in a far domain
module bridge_target #(
  parameter int TIMEOUT = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // crossing reset and peer watch
  input  logic        raw_near_rst_n,
  input  logic        raw_far_rst_n,
  input  logic        far_stop,
  input  logic        far_beat,
  output logic        stop,

  // request from clk_apb
  input  logic        req,
  output logic        ack,
  output logic [31:0] ack_data,
  output logic        ack_error,

  // domain registers
  output logic        strobe,
  input  logic [31:0] rdata,
  input  logic        error
);

  logic        cross_rst_n;
  logic        req_sync;
  logic        strobe_q;
  logic        ack_q;
  logic        data_clk;
  logic [31:0] data_q;
  logic        error_q;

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

  // watch the clk_apb heartbeat
  /* verilator lint_off PINCONNECTEMPTY */
  stop_monitor #(
    .TIMEOUT(TIMEOUT)
  ) u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .peer_beat   (far_beat),
    .peer_stopped(stop),
    .peer_changed()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // synchronize the request
  sync_cell u_req_sync (
    .clk  (clk),
    .rst_n(cross_rst_n),
    .d    (req),
    .q    (req_sync)
  );

  // strobe once per request
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= req_sync & ~strobe_q & ~ack_q;
    end
  end

  // acknowledge at the edge that loads, drop it with the request
  // A clock that stops then leaves the write and its acknowledge both done or
  // both undone, so a write that times out has changed nothing. The levels
  // that clk_apb synchronizes on their own (ENABLE, PARTNER, SNAP_BUSY) change
  // at this edge or one cycle after it. The slave judges the next access two
  // clk_apb cycles after it sees the acknowledge, which keeps them in order.
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      ack_q <= 1'b0;
    end else if (strobe_q) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  assign ack = ack_q;
  assign strobe = strobe_q;

  // hold the read data and error for clk_apb
  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (strobe_q),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= rdata;
    error_q <= error;
  end

  assign ack_data = data_q;
  assign ack_error = error_q;

endmodule
