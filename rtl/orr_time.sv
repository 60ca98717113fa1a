// Time transfer
module orr_time (
  // clk_smp side
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        dump_valid,
  input  logic        dump_lock,
  input  logic        prompt_sign,
  input  logic [1:0]  track_state,
  input  logic        sync_enable,
  input  logic [31:0] sync_word,
  input  logic [5:0]  sync_len,
  input  logic        capture_cmd,
  input  logic        slip,
  input  logic [31:0] code_phase,
  input  logic [31:0] carr_phase,
  input  logic [23:0] carr_cycles,
  input  logic [31:0] rec0_rdata,

  // clk_ref side
  input  logic        clk_ref,
  input  logic        rst_ref_n,

  // clk_pay side
  input  logic        clk_pay,
  input  logic        rst_pay_n,
  input  logic        rec_ready,
  input  logic [31:0] rec1_rdata,

  // crossings
  input  logic        test_mode,
  input  logic        raw_rst_smp_n,
  input  logic        raw_rst_ref_n,
  input  logic        raw_rst_pay_n,
  input  logic        beat_smp,
  input  logic        beat_pay,

  // clk_smp outputs
  output logic        time_valid,
  output logic        ref_stopped,
  output logic        fifo_closed,
  output logic        fifo_full,
  output logic [6:0]  fifo_level,
  output logic [15:0] records_committed,
  output logic [15:0] records_refused,
  output logic        rec0_select,
  output logic        rec0_write,
  output logic [7:0]  rec0_addr,
  output logic [31:0] rec0_wdata,

  // clk_ref outputs
  output logic [47:0] time_count,

  // clk_pay outputs
  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic [31:0] delivered,
  output logic [6:0]  pay_level,
  output logic        rec1_select,
  output logic [7:0]  rec1_addr
);

  logic [47:0]  ref_gray;
  logic [47:0]  smp_time;
  logic         smp_time_valid;
  logic         sync_match;
  logic         sync_inverted;
  logic         sync_pending;
  logic         command_pending;
  logic [127:0] sync_record;
  logic [127:0] command_record;
  logic         sync_release;
  logic         command_release;
  logic         committed;
  logic         refused;
  logic         pay_stopped;
  logic         smp_stopped;
  logic         smp_changed;
  logic         drain_stop;
  logic         write_far_stop;
  logic         wr_rst_n;
  logic         rd_rst_n;
  logic [6:0]   wr_gray;
  logic [6:0]   rd_gray;
  logic [127:0] held_record;
  logic         held_full;
  logic         load;

  // port 0 is written only, and the lower carrier phase bits are not recorded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_rdata;
  logic [23:0] unused_phase;
  assign unused_rdata = rec0_rdata;
  assign unused_phase = carr_phase[23:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // time count in clk_ref
  time_counter u_counter (
    .clk  (clk_ref),
    .rst_n(rst_ref_n),
    .count(time_count),
    .gray (ref_gray)
  );

  // time count seen in clk_smp
  time_receiver u_receiver (
    .clk          (clk_smp),
    .rst_n        (rst_smp_n),
    .test_mode    (test_mode),
    .raw_rst_smp_n(raw_rst_smp_n),
    .raw_rst_ref_n(raw_rst_ref_n),
    .gray         (ref_gray),
    .time_count   (smp_time),
    .time_valid   (smp_time_valid),
    .ref_stopped  (ref_stopped)
  );

  assign time_valid = smp_time_valid;

  // sync word and record capture
  sync_detector u_detector (
    .clk        (clk_smp),
    .rst_n      (rst_smp_n),
    .dump_valid (dump_valid),
    .dump_lock  (dump_lock),
    .prompt_sign(prompt_sign),
    .in_lock    (track_state == 2'd3),
    .sync_enable(sync_enable),
    .sync_word  (sync_word),
    .sync_len   (sync_len),
    .match      (sync_match),
    .inverted   (sync_inverted)
  );

  record_capture u_capture (
    .clk              (clk_smp),
    .rst_n            (rst_smp_n),
    .sync_match       (sync_match),
    .sync_inverted    (sync_inverted),
    .capture_cmd      (capture_cmd),
    .slip             (slip),
    .track_state      (track_state),
    .time_count       (smp_time),
    .time_valid       (smp_time_valid),
    .code_phase       (code_phase),
    .carr_phase_top   (carr_phase[31:24]),
    .carr_cycles      (carr_cycles),
    .sync_release     (sync_release),
    .command_release  (command_release),
    .committed        (committed),
    .refused          (refused),
    .sync_pending     (sync_pending),
    .command_pending  (command_pending),
    .sync_record      (sync_record),
    .command_record   (command_record),
    .records_committed(records_committed),
    .records_refused  (records_refused)
  );

  // watch clk_pay and reset the write half
  /* verilator lint_off PINCONNECTEMPTY */
  stop_monitor #(
    .TIMEOUT(20)
  ) u_pay_monitor (
    .clk         (clk_smp),
    .rst_n       (rst_smp_n),
    .peer_beat   (beat_pay),
    .peer_stopped(pay_stopped),
    .peer_changed()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Close the write half as soon as clk_pay sees clk_smp stopped, and keep it closed
  // while the read half drains, so that no record committed after the restart is lost.
  assign write_far_stop = smp_stopped | drain_stop;

  crossing_reset u_write_reset (
    .clk       (clk_smp),
    .test_mode (test_mode),
    .near_rst_n(raw_rst_smp_n),
    .far_rst_n (raw_rst_pay_n),
    .near_stop (pay_stopped),
    .far_stop  (write_far_stop),
    .rst_n     (wr_rst_n)
  );

  record_fifo_write u_write (
    .clk            (clk_smp),
    .wr_rst_n       (wr_rst_n),
    .sync_pending   (sync_pending),
    .command_pending(command_pending),
    .sync_record    (sync_record),
    .command_record (command_record),
    .rd_gray        (rd_gray),
    .sync_release   (sync_release),
    .command_release(command_release),
    .committed      (committed),
    .refused        (refused),
    .wr_gray        (wr_gray),
    .fifo_closed    (fifo_closed),
    .fifo_full      (fifo_full),
    .fifo_level     (fifo_level),
    .rec0_select    (rec0_select),
    .rec0_write     (rec0_write),
    .rec0_addr      (rec0_addr),
    .rec0_wdata     (rec0_wdata)
  );

  // watch clk_smp and reset the read half
  stop_monitor #(
    .TIMEOUT(10)
  ) u_smp_monitor (
    .clk         (clk_pay),
    .rst_n       (rst_pay_n),
    .peer_beat   (beat_smp),
    .peer_stopped(smp_stopped),
    .peer_changed(smp_changed)
  );

  crossing_reset u_read_reset (
    .clk       (clk_pay),
    .test_mode (test_mode),
    .near_rst_n(raw_rst_pay_n),
    .far_rst_n (raw_rst_smp_n),
    .near_stop (drain_stop),
    .far_stop  (pay_stopped),
    .rst_n     (rd_rst_n)
  );

  record_fifo_read u_read (
    .clk        (clk_pay),
    .rst_n      (rst_pay_n),
    .rd_rst_n   (rd_rst_n),
    .wr_gray    (wr_gray),
    .load       (load),
    .smp_stopped(smp_stopped),
    .smp_changed(smp_changed),
    .rec1_rdata (rec1_rdata),
    .rd_gray    (rd_gray),
    .held_record(held_record),
    .held_full  (held_full),
    .pay_level  (pay_level),
    .drain_stop (drain_stop),
    .rec1_select(rec1_select),
    .rec1_addr  (rec1_addr)
  );

  // record link in clk_pay
  record_link u_link (
    .clk        (clk_pay),
    .rst_n      (rst_pay_n),
    .held_record(held_record),
    .held_full  (held_full),
    .rec_ready  (rec_ready),
    .load       (load),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .delivered  (delivered)
  );

endmodule
