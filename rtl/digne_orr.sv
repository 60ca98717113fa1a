// DIGNE-ORR ranging receiver
module digne_orr #(
  parameter int ACQ_CORRELATORS = 32
) (
  // clocks and resets
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic        clk_pay,
  input  logic        rst_pay_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  // sample bus
  input  logic [15:0] smp_data,
  input  logic        smp_valid,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // record link
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // domain resets
  logic rst_smp_sync_n;
  logic rst_ref_sync_n;
  logic rst_pay_sync_n;
  logic rst_apb_sync_n;

  reset_sync u_rst_smp (.clk(clk_smp), .rst_async_n(rst_smp_n), .test_mode(test_mode), .rst_n(rst_smp_sync_n));
  reset_sync u_rst_ref (.clk(clk_ref), .rst_async_n(rst_ref_n), .test_mode(test_mode), .rst_n(rst_ref_sync_n));
  reset_sync u_rst_pay (.clk(clk_pay), .rst_async_n(rst_pay_n), .test_mode(test_mode), .rst_n(rst_pay_sync_n));
  reset_sync u_rst_apb (.clk(clk_apb), .rst_async_n(rst_apb_n), .test_mode(test_mode), .rst_n(rst_apb_sync_n));

  // domain heartbeats
  logic beat_smp;
  logic beat_ref;
  logic beat_pay;
  logic beat_apb;

  heartbeat u_beat_smp (.clk(clk_smp), .rst_n(rst_smp_sync_n), .beat(beat_smp));
  heartbeat u_beat_ref (.clk(clk_ref), .rst_n(rst_ref_sync_n), .beat(beat_ref));
  heartbeat u_beat_pay (.clk(clk_pay), .rst_n(rst_pay_sync_n), .beat(beat_pay));
  heartbeat u_beat_apb (.clk(clk_apb), .rst_n(rst_apb_sync_n), .beat(beat_apb));

  // clk_smp registers
  logic        rx_enable;
  logic [2:0]  rx_partner;
  logic        auto_handoff;
  logic        sync_enable;
  logic [31:0] carr_nom;
  logic [9:0]  window_start;
  logic [10:0] window_len;
  logic [31:0] bin_first;
  logic [31:0] bin_step;
  logic [9:0]  bin_count;
  logic [7:0]  threshold;
  logic [3:0]  dll_shift;
  logic [23:0] carr_gains;
  logic [7:0]  lock_count;
  logic [15:0] slip_limit;
  logic [31:0] sync_word;
  logic [5:0]  sync_len;
  logic        acq_start;
  logic [7:0]  pull_limit;
  logic        stop_cmd;
  logic        capture_cmd;
  logic        snap_start;

  // front end
  logic        pair_valid;
  logic [7:0]  pair_s0;
  logic [7:0]  pair_s1;
  logic        bb_valid;
  logic [7:0]  bb_i0;
  logic [7:0]  bb_q0;
  logic [7:0]  bb_i1;
  logic [7:0]  bb_q1;
  logic [31:0] bb_carr_phase;
  logic [23:0] bb_carr_cycles;

  // carrier loop
  logic [31:0] carr_word;
  logic [31:0] freq_offset;
  logic [15:0] pll_err;
  logic        err_valid;
  logic        err_lock;
  logic        slip;
  logic [15:0] slip_count;

  // tracking
  logic [1:0]  track_state;
  logic [1:0]  tracking_state;
  logic        dump_valid;
  logic        dump_lock;
  logic        lock_dump_good;
  logic        lock_dump_bad;
  logic [23:0] prompt_i;
  logic [23:0] prompt_q;
  logic [31:0] code_phase;
  logic        trk_code_req;
  logic [4:0]  trk_code_index;
  logic        trk_code_ack;
  logic [31:0] trk_code_word;

  // acquisition
  logic        sweep_start;
  logic [3:0]  resweeps;
  logic        acq_busy;
  logic        acq_done;
  logic        acq_detected;
  logic [9:0]  result_phase;
  logic [9:0]  result_bin;
  logic [31:0] peak;
  logic [31:0] mean;
  logic [15:0] periods;
  logic        acq_active;
  logic [31:0] acq_offset;
  logic        handoff;
  logic [31:0] handoff_code;
  logic [31:0] handoff_offset;
  logic        acq_code_req;
  logic [4:0]  acq_code_index;
  logic        acq_code_ack;
  logic [31:0] acq_code_word;
  logic        grid0_select;
  logic        grid0_write;
  logic [8:0]  grid0_addr;
  logic [31:0] grid0_wdata;
  logic [31:0] grid0_rdata;
  logic        grid1_select;
  logic        grid1_write;
  logic [8:0]  grid1_addr;
  logic [31:0] grid1_wdata;
  logic [31:0] grid1_rdata;

  // code memory
  logic        code_rd_select;
  logic [7:0]  code_rd_addr;
  logic [31:0] code_rd_data;
  logic        code_select;
  logic        code_write;
  logic [7:0]  code_addr;
  logic [31:0] code_wdata;
  logic [31:0] code_rdata;

  // time transfer
  logic        time_valid;
  logic        ref_stopped;
  logic        fifo_closed;
  logic        fifo_full;
  logic [6:0]  fifo_level;
  logic [15:0] records_committed;
  logic [15:0] records_refused;
  logic [47:0] time_count;
  logic [31:0] delivered;
  logic [6:0]  pay_level;
  logic        rec0_select;
  logic        rec0_write;
  logic [7:0]  rec0_addr;
  logic [31:0] rec0_wdata;
  logic [31:0] rec0_rdata;
  logic        rec1_select;
  logic [7:0]  rec1_addr;
  logic [31:0] rec1_rdata;

  // snapshot
  logic        snap_busy;
  logic        snap_complete;
  logic        snap_select;
  logic        snap_write;
  logic [9:0]  snap_addr;
  logic [7:0]  snap0_wdata;
  logic [7:0]  snap1_wdata;
  logic [7:0]  snap0_unused_rdata;
  logic [7:0]  snap1_unused_rdata;
  logic        snap_rd_select;
  logic [9:0]  snap_rd_addr;
  logic [7:0]  snap0_rdata;
  logic [7:0]  snap1_rdata;

  orr_frontend u_frontend (
    .clk           (clk_smp),
    .rst_n         (rst_smp_sync_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .carr_word     (carr_word),
    .pair_valid    (pair_valid),
    .pair_s0       (pair_s0),
    .pair_s1       (pair_s1),
    .bb_valid      (bb_valid),
    .bb_i0         (bb_i0),
    .bb_q0         (bb_q0),
    .bb_i1         (bb_i1),
    .bb_q1         (bb_q1),
    .bb_carr_phase (bb_carr_phase),
    .bb_carr_cycles(bb_carr_cycles)
  );

  orr_carrier u_carrier (
    .clk           (clk_smp),
    .rst_n         (rst_smp_sync_n),
    .carr_nom      (carr_nom),
    .track_state   (track_state),
    .dump_valid    (dump_valid),
    .dump_lock     (dump_lock),
    .prompt_i      (prompt_i),
    .prompt_q      (prompt_q),
    .handoff       (handoff),
    .handoff_offset(handoff_offset),
    .acq_active    (acq_active),
    .acq_offset    (acq_offset),
    .carr_gains    (carr_gains),
    .slip_limit    (slip_limit),
    .carr_word     (carr_word),
    .freq_offset   (freq_offset),
    .pll_err       (pll_err),
    .err_valid     (err_valid),
    .err_lock      (err_lock),
    .slip          (slip),
    .slip_count    (slip_count)
  );

  orr_track u_track (
    .clk           (clk_smp),
    .rst_n         (rst_smp_sync_n),
    .enable        (rx_enable),
    .stop_cmd      (stop_cmd),
    .acq_start     (sweep_start),
    .acq_busy      (acq_busy),
    .handoff       (handoff),
    .handoff_code  (handoff_code),
    .bb_valid      (bb_valid),
    .bb_i0         (bb_i0),
    .bb_q0         (bb_q0),
    .bb_i1         (bb_i1),
    .bb_q1         (bb_q1),
    .dll_shift     (dll_shift),
    .lock_count    (lock_count),
    .pll_err       (pll_err),
    .err_valid     (err_valid),
    .err_lock      (err_lock),
    .trk_code_req  (trk_code_req),
    .trk_code_index(trk_code_index),
    .trk_code_ack  (trk_code_ack),
    .trk_code_word (trk_code_word),
    .track_state   (track_state),
    .tracking_state(tracking_state),
    .dump_valid    (dump_valid),
    .dump_lock     (dump_lock),
    .lock_dump_good(lock_dump_good),
    .lock_dump_bad (lock_dump_bad),
    .prompt_i      (prompt_i),
    .prompt_q      (prompt_q),
    .code_phase    (code_phase)
  );

  orr_code_port u_code_port (
    .clk           (clk_smp),
    .rst_n         (rst_smp_sync_n),
    .partner       (rx_partner),
    .trk_code_req  (trk_code_req),
    .trk_code_index(trk_code_index),
    .acq_code_req  (acq_code_req),
    .acq_code_index(acq_code_index),
    .mem_rdata     (code_rd_data),
    .trk_code_ack  (trk_code_ack),
    .trk_code_word (trk_code_word),
    .acq_code_ack  (acq_code_ack),
    .acq_code_word (acq_code_word),
    .mem_select    (code_rd_select),
    .mem_addr      (code_rd_addr)
  );

  orr_acq #(
    .N(ACQ_CORRELATORS)
  ) u_acq (
    .clk           (clk_smp),
    .rst_n         (rst_smp_sync_n),
    .scan_en       (scan_en),
    .enable        (rx_enable),
    .acq_start     (acq_start),
    .stop_cmd      (stop_cmd),
    .window_start  (window_start),
    .window_len    (window_len),
    .bin_first     (bin_first),
    .bin_step      (bin_step),
    .bin_count     (bin_count),
    .threshold     (threshold),
    .auto_handoff  (auto_handoff),
    .pull_limit    (pull_limit),
    .tracking_state(tracking_state),
    .lock_dump_good(lock_dump_good),
    .lock_dump_bad (lock_dump_bad),
    .bb_valid      (bb_valid),
    .bb_i0         (bb_i0),
    .bb_q0         (bb_q0),
    .bb_i1         (bb_i1),
    .bb_q1         (bb_q1),
    .acq_code_ack  (acq_code_ack),
    .acq_code_word (acq_code_word),
    .grid0_rdata   (grid0_rdata),
    .grid1_rdata   (grid1_rdata),
    .sweep_start   (sweep_start),
    .resweeps      (resweeps),
    .acq_busy      (acq_busy),
    .acq_done      (acq_done),
    .acq_detected  (acq_detected),
    .result_phase  (result_phase),
    .result_bin    (result_bin),
    .peak          (peak),
    .mean          (mean),
    .periods       (periods),
    .acq_active    (acq_active),
    .acq_offset    (acq_offset),
    .handoff       (handoff),
    .handoff_code  (handoff_code),
    .handoff_offset(handoff_offset),
    .acq_code_req  (acq_code_req),
    .acq_code_index(acq_code_index),
    .grid0_select  (grid0_select),
    .grid0_write   (grid0_write),
    .grid0_addr    (grid0_addr),
    .grid0_wdata   (grid0_wdata),
    .grid1_select  (grid1_select),
    .grid1_write   (grid1_write),
    .grid1_addr    (grid1_addr),
    .grid1_wdata   (grid1_wdata)
  );

  orr_time u_time (
    .clk_smp          (clk_smp),
    .rst_smp_n        (rst_smp_sync_n),
    .dump_valid       (dump_valid),
    .dump_lock        (dump_lock),
    .prompt_sign      (prompt_i[23]),
    .track_state      (track_state),
    .sync_enable      (sync_enable),
    .sync_word        (sync_word),
    .sync_len         (sync_len),
    .capture_cmd      (capture_cmd),
    .slip             (slip),
    .code_phase       (code_phase),
    .carr_phase       (bb_carr_phase),
    .carr_cycles      (bb_carr_cycles),
    .rec0_rdata       (rec0_rdata),
    .clk_ref          (clk_ref),
    .rst_ref_n        (rst_ref_sync_n),
    .clk_pay          (clk_pay),
    .rst_pay_n        (rst_pay_sync_n),
    .rec_ready        (rec_ready),
    .rec1_rdata       (rec1_rdata),
    .test_mode        (test_mode),
    .raw_rst_smp_n    (rst_smp_n),
    .raw_rst_ref_n    (rst_ref_n),
    .raw_rst_pay_n    (rst_pay_n),
    .beat_smp         (beat_smp),
    .beat_pay         (beat_pay),
    .time_valid       (time_valid),
    .ref_stopped      (ref_stopped),
    .fifo_closed      (fifo_closed),
    .fifo_full        (fifo_full),
    .fifo_level       (fifo_level),
    .records_committed(records_committed),
    .records_refused  (records_refused),
    .rec0_select      (rec0_select),
    .rec0_write       (rec0_write),
    .rec0_addr        (rec0_addr),
    .rec0_wdata       (rec0_wdata),
    .time_count       (time_count),
    .rec_data         (rec_data),
    .rec_valid        (rec_valid),
    .delivered        (delivered),
    .pay_level        (pay_level),
    .rec1_select      (rec1_select),
    .rec1_addr        (rec1_addr)
  );

  orr_snap u_snap (
    .clk          (clk_smp),
    .rst_n        (rst_smp_sync_n),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_s0      (pair_s0),
    .pair_s1      (pair_s1),
    .snap_start   (snap_start),
    .snap_busy    (snap_busy),
    .snap_complete(snap_complete),
    .snap_select  (snap_select),
    .snap_write   (snap_write),
    .snap_addr    (snap_addr),
    .snap0_wdata  (snap0_wdata),
    .snap1_wdata  (snap1_wdata)
  );

  orr_apb u_apb (
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_apb          (clk_apb),
    .clk_smp          (clk_smp),
    .clk_ref          (clk_ref),
    .clk_pay          (clk_pay),
    .rst_apb_n        (rst_apb_sync_n),
    .rst_smp_n        (rst_smp_sync_n),
    .rst_ref_n        (rst_ref_sync_n),
    .rst_pay_n        (rst_pay_sync_n),
    .raw_rst_apb_n    (rst_apb_n),
    .raw_rst_smp_n    (rst_smp_n),
    .raw_rst_ref_n    (rst_ref_n),
    .raw_rst_pay_n    (rst_pay_n),
    .beat_apb         (beat_apb),
    .beat_smp         (beat_smp),
    .beat_ref         (beat_ref),
    .beat_pay         (beat_pay),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .rx_enable        (rx_enable),
    .rx_partner       (rx_partner),
    .auto_handoff     (auto_handoff),
    .sync_enable      (sync_enable),
    .carr_nom         (carr_nom),
    .window_start     (window_start),
    .window_len       (window_len),
    .bin_first        (bin_first),
    .bin_step         (bin_step),
    .bin_count        (bin_count),
    .threshold        (threshold),
    .dll_shift        (dll_shift),
    .carr_gains       (carr_gains),
    .lock_count       (lock_count),
    .pull_limit       (pull_limit),
    .slip_limit       (slip_limit),
    .sync_word        (sync_word),
    .sync_len         (sync_len),
    .acq_start        (acq_start),
    .stop_cmd         (stop_cmd),
    .capture_cmd      (capture_cmd),
    .snap_start       (snap_start),
    .track_state      (track_state),
    .acq_done         (acq_done),
    .acq_detected     (acq_detected),
    .result_phase     (result_phase),
    .result_bin       (result_bin),
    .peak             (peak),
    .mean             (mean),
    .periods          (periods),
    .code_phase       (code_phase),
    .freq_offset      (freq_offset),
    .prompt_i         (prompt_i),
    .prompt_q         (prompt_q),
    .slip_count       (slip_count),
    .pair_valid       (pair_valid),
    .time_valid       (time_valid),
    .ref_stopped      (ref_stopped),
    .fifo_closed      (fifo_closed),
    .fifo_full        (fifo_full),
    .fifo_level       (fifo_level),
    .resweeps         (resweeps),
    .records_committed(records_committed),
    .records_refused  (records_refused),
    .snap_busy        (snap_busy),
    .snap_complete    (snap_complete),
    .acq_correlators  (6'(ACQ_CORRELATORS)),
    .time_count       (time_count),
    .delivered        (delivered),
    .pay_level        (pay_level),
    .code_select      (code_select),
    .code_write       (code_write),
    .code_addr        (code_addr),
    .code_wdata       (code_wdata),
    .code_rdata       (code_rdata),
    .snap_rd_select   (snap_rd_select),
    .snap_rd_addr     (snap_rd_addr),
    .snap0_rdata      (snap0_rdata),
    .snap1_rdata      (snap1_rdata)
  );

  // code memory: APB on port 0, code readers on port 1
  sram_256x32 code (
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_0    (clk_apb),
    .select_0 (code_select),
    .write_0  (code_write),
    .wmask_0  (4'hf),
    .addr_0   (code_addr),
    .wdata_0  (code_wdata),
    .rdata_0  (code_rdata),
    .clk_1    (clk_smp),
    .select_1 (code_rd_select),
    .addr_1   (code_rd_addr),
    .rdata_1  (code_rd_data)
  );

  // search grid, even and odd code phases
  sram_512x32 grid0 (
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_0    (clk_smp),
    .select_0 (grid0_select),
    .write_0  (grid0_write),
    .wmask_0  (4'hf),
    .addr_0   (grid0_addr),
    .wdata_0  (grid0_wdata),
    .rdata_0  (grid0_rdata)
  );

  sram_512x32 grid1 (
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_0    (clk_smp),
    .select_0 (grid1_select),
    .write_0  (grid1_write),
    .wmask_0  (4'hf),
    .addr_0   (grid1_addr),
    .wdata_0  (grid1_wdata),
    .rdata_0  (grid1_rdata)
  );

  // record FIFO: write in clk_smp, read in clk_pay
  sram_256x32 rec (
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_0    (clk_smp),
    .select_0 (rec0_select),
    .write_0  (rec0_write),
    .wmask_0  (4'hf),
    .addr_0   (rec0_addr),
    .wdata_0  (rec0_wdata),
    .rdata_0  (rec0_rdata),
    .clk_1    (clk_pay),
    .select_1 (rec1_select),
    .addr_1   (rec1_addr),
    .rdata_1  (rec1_rdata)
  );

  // snapshot: capture in clk_smp, APB reads in clk_apb
  sram_1024x8 snap0 (
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_0    (clk_smp),
    .select_0 (snap_select),
    .write_0  (snap_write),
    .addr_0   (snap_addr),
    .wdata_0  (snap0_wdata),
    .rdata_0  (snap0_unused_rdata),
    .clk_1    (clk_apb),
    .select_1 (snap_rd_select),
    .addr_1   (snap_rd_addr),
    .rdata_1  (snap0_rdata)
  );

  sram_1024x8 snap1 (
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_0    (clk_smp),
    .select_0 (snap_select),
    .write_0  (snap_write),
    .addr_0   (snap_addr),
    .wdata_0  (snap1_wdata),
    .rdata_0  (snap1_unused_rdata),
    .clk_1    (clk_apb),
    .select_1 (snap_rd_select),
    .addr_1   (snap_rd_addr),
    .rdata_1  (snap1_rdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'h0000;

endmodule
