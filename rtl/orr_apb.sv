// APB unit with the bridges to clk_smp, clk_ref and clk_pay
module orr_apb (
  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clocks and resets
  input  logic        clk_apb,
  input  logic        clk_smp,
  input  logic        clk_ref,
  input  logic        clk_pay,
  input  logic        rst_apb_n,
  input  logic        rst_smp_n,
  input  logic        rst_ref_n,
  input  logic        rst_pay_n,
  input  logic        raw_rst_apb_n,
  input  logic        raw_rst_smp_n,
  input  logic        raw_rst_ref_n,
  input  logic        raw_rst_pay_n,
  input  logic        beat_apb,
  input  logic        beat_smp,
  input  logic        beat_ref,
  input  logic        beat_pay,
  input  logic        test_mode,
  input  logic        scan_en,

  // clk_smp settings
  output logic        rx_enable,
  output logic [2:0]  rx_partner,
  output logic        auto_handoff,
  output logic        sync_enable,
  output logic [31:0] carr_nom,
  output logic [9:0]  window_start,
  output logic [10:0] window_len,
  output logic [31:0] bin_first,
  output logic [31:0] bin_step,
  output logic [9:0]  bin_count,
  output logic [7:0]  threshold,
  output logic [3:0]  dll_shift,
  output logic [23:0] carr_gains,
  output logic [7:0]  lock_count,
  output logic [7:0]  pull_limit,
  output logic [15:0] slip_limit,
  output logic [31:0] sync_word,
  output logic [5:0]  sync_len,
  output logic        acq_start,
  output logic        stop_cmd,
  output logic        capture_cmd,
  output logic        snap_start,

  // clk_smp status
  input  logic [1:0]  track_state,
  input  logic        acq_done,
  input  logic        acq_detected,
  input  logic [9:0]  result_phase,
  input  logic [9:0]  result_bin,
  input  logic [31:0] peak,
  input  logic [31:0] mean,
  input  logic [15:0] periods,
  input  logic [31:0] code_phase,
  input  logic [31:0] freq_offset,
  input  logic [23:0] prompt_i,
  input  logic [23:0] prompt_q,
  input  logic [15:0] slip_count,
  input  logic        pair_valid,
  input  logic        time_valid,
  input  logic        ref_stopped,
  input  logic        fifo_closed,
  input  logic        fifo_full,
  input  logic [6:0]  fifo_level,
  input  logic [3:0]  resweeps,
  input  logic [15:0] records_committed,
  input  logic [15:0] records_refused,
  input  logic        snap_busy,
  input  logic        snap_complete,
  input  logic [5:0]  acq_correlators,

  // clk_ref and clk_pay status
  input  logic [47:0] time_count,
  input  logic [31:0] delivered,
  input  logic [6:0]  pay_level,

  // code memory port 0
  output logic        code_select,
  output logic        code_write,
  output logic [7:0]  code_addr,
  output logic [31:0] code_wdata,
  input  logic [31:0] code_rdata,

  // snapshot port 1
  output logic        snap_rd_select,
  output logic [9:0]  snap_rd_addr,
  input  logic [7:0]  snap0_rdata,
  input  logic [7:0]  snap1_rdata
);

  localparam int SMP = 0;
  localparam int REF = 1;
  localparam int PAY = 2;

  logic [2:0]       bridge_want;
  logic [2:0]       bridge_timeout;
  logic [2:0]       bridge_sent;
  logic [2:0]       bridge_acked;
  logic [2:0]       bridge_closed;
  logic [2:0][31:0] bridge_rdata;
  logic [2:0]       bridge_error;
  logic [2:0]       apb_stop;
  logic [2:0]       far_stop;
  logic [2:0]       req;
  logic [2:0]       ack;
  logic [2:0]       write_held;
  logic [2:0][4:0]  addr_held;
  logic [2:0][31:0] wdata_held;
  logic [2:0]       strobe;
  logic [2:0][31:0] rdata;
  logic [2:0]       error;

  logic             rx_enable_sync;
  logic [2:0]       rx_partner_sync;
  logic             snap_busy_sync;
  logic             snap_complete_sync;

  // synchronize the clk_smp levels that the slave judges by
  sync_cell u_enable_sync (
    .clk  (clk_apb),
    .rst_n(rst_apb_n),
    .d    (rx_enable),
    .q    (rx_enable_sync)
  );

  for (genvar i = 0; i < 3; i++) begin : g_partner_sync
    sync_cell u_sync (
      .clk  (clk_apb),
      .rst_n(rst_apb_n),
      .d    (rx_partner[i]),
      .q    (rx_partner_sync[i])
    );
  end

  sync_cell u_busy_sync (
    .clk  (clk_apb),
    .rst_n(rst_apb_n),
    .d    (snap_busy),
    .q    (snap_busy_sync)
  );

  sync_cell u_complete_sync (
    .clk  (clk_apb),
    .rst_n(rst_apb_n),
    .d    (snap_complete),
    .q    (snap_complete_sync)
  );

  apb_slave u_slave (
    .clk           (clk_apb),
    .rst_n         (rst_apb_n),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .bridge_want   (bridge_want),
    .bridge_timeout(bridge_timeout),
    .bridge_sent   (bridge_sent),
    .bridge_acked  (bridge_acked),
    .bridge_closed (bridge_closed),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error),
    .rx_enable     (rx_enable_sync),
    .rx_partner    (rx_partner_sync),
    .snap_busy     (snap_busy_sync),
    .snap_complete (snap_complete_sync),
    .code_select   (code_select),
    .code_write    (code_write),
    .code_addr     (code_addr),
    .code_wdata    (code_wdata),
    .code_rdata    (code_rdata),
    .snap_rd_select(snap_rd_select),
    .snap_rd_addr  (snap_rd_addr),
    .snap0_rdata   (snap0_rdata),
    .snap1_rdata   (snap1_rdata)
  );

  // clk_apb halves
  bridge_initiator #(
    .TIMEOUT(8)
  ) u_smp_initiator (
    .clk           (clk_apb),
    .rst_n         (rst_apb_n),
    .test_mode     (test_mode),
    .raw_near_rst_n(raw_rst_apb_n),
    .raw_far_rst_n (raw_rst_smp_n),
    .far_stop      (far_stop[SMP]),
    .far_beat      (beat_smp),
    .stop          (apb_stop[SMP]),
    .closed        (bridge_closed[SMP]),
    .want          (bridge_want[SMP]),
    .timeout       (bridge_timeout[SMP]),
    .write         (apb_pwrite),
    .addr          (apb_paddr[6:2]),
    .wdata         (apb_pwdata),
    .sent          (bridge_sent[SMP]),
    .acked         (bridge_acked[SMP]),
    .req           (req[SMP]),
    .write_held    (write_held[SMP]),
    .addr_held     (addr_held[SMP]),
    .wdata_held    (wdata_held[SMP]),
    .ack           (ack[SMP])
  );

  bridge_initiator #(
    .TIMEOUT(10)
  ) u_ref_initiator (
    .clk           (clk_apb),
    .rst_n         (rst_apb_n),
    .test_mode     (test_mode),
    .raw_near_rst_n(raw_rst_apb_n),
    .raw_far_rst_n (raw_rst_ref_n),
    .far_stop      (far_stop[REF]),
    .far_beat      (beat_ref),
    .stop          (apb_stop[REF]),
    .closed        (bridge_closed[REF]),
    .want          (bridge_want[REF]),
    .timeout       (bridge_timeout[REF]),
    .write         (apb_pwrite),
    .addr          (apb_paddr[6:2]),
    .wdata         (apb_pwdata),
    .sent          (bridge_sent[REF]),
    .acked         (bridge_acked[REF]),
    .req           (req[REF]),
    .write_held    (write_held[REF]),
    .addr_held     (addr_held[REF]),
    .wdata_held    (wdata_held[REF]),
    .ack           (ack[REF])
  );

  bridge_initiator #(
    .TIMEOUT(10)
  ) u_pay_initiator (
    .clk           (clk_apb),
    .rst_n         (rst_apb_n),
    .test_mode     (test_mode),
    .raw_near_rst_n(raw_rst_apb_n),
    .raw_far_rst_n (raw_rst_pay_n),
    .far_stop      (far_stop[PAY]),
    .far_beat      (beat_pay),
    .stop          (apb_stop[PAY]),
    .closed        (bridge_closed[PAY]),
    .want          (bridge_want[PAY]),
    .timeout       (bridge_timeout[PAY]),
    .write         (apb_pwrite),
    .addr          (apb_paddr[6:2]),
    .wdata         (apb_pwdata),
    .sent          (bridge_sent[PAY]),
    .acked         (bridge_acked[PAY]),
    .req           (req[PAY]),
    .write_held    (write_held[PAY]),
    .addr_held     (addr_held[PAY]),
    .wdata_held    (wdata_held[PAY]),
    .ack           (ack[PAY])
  );

  // clk_smp half and registers
  bridge_target #(
    .TIMEOUT(40)
  ) u_smp_target (
    .clk           (clk_smp),
    .rst_n         (rst_smp_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .raw_near_rst_n(raw_rst_smp_n),
    .raw_far_rst_n (raw_rst_apb_n),
    .far_stop      (apb_stop[SMP]),
    .far_beat      (beat_apb),
    .stop          (far_stop[SMP]),
    .req           (req[SMP]),
    .ack           (ack[SMP]),
    .ack_data      (bridge_rdata[SMP]),
    .ack_error     (bridge_error[SMP]),
    .strobe        (strobe[SMP]),
    .rdata         (rdata[SMP]),
    .error         (error[SMP])
  );

  smp_regs u_smp_regs (
    .clk              (clk_smp),
    .rst_n            (rst_smp_n),
    .scan_en          (scan_en),
    .strobe           (strobe[SMP]),
    .write            (write_held[SMP]),
    .addr             (addr_held[SMP]),
    .wdata            (wdata_held[SMP]),
    .rdata            (rdata[SMP]),
    .error            (error[SMP]),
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
    .acq_correlators  (acq_correlators)
  );

  // clk_ref half and registers
  bridge_target #(
    .TIMEOUT(20)
  ) u_ref_target (
    .clk           (clk_ref),
    .rst_n         (rst_ref_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .raw_near_rst_n(raw_rst_ref_n),
    .raw_far_rst_n (raw_rst_apb_n),
    .far_stop      (apb_stop[REF]),
    .far_beat      (beat_apb),
    .stop          (far_stop[REF]),
    .req           (req[REF]),
    .ack           (ack[REF]),
    .ack_data      (bridge_rdata[REF]),
    .ack_error     (bridge_error[REF]),
    .strobe        (strobe[REF]),
    .rdata         (rdata[REF]),
    .error         (error[REF])
  );

  ref_regs u_ref_regs (
    .clk       (clk_ref),
    .rst_n     (rst_ref_n),
    .scan_en   (scan_en),
    .strobe    (strobe[REF]),
    .write     (write_held[REF]),
    .addr      (addr_held[REF]),
    .wdata     (wdata_held[REF]),
    .rdata     (rdata[REF]),
    .error     (error[REF]),
    .time_count(time_count)
  );

  // clk_pay half and registers
  bridge_target #(
    .TIMEOUT(24)
  ) u_pay_target (
    .clk           (clk_pay),
    .rst_n         (rst_pay_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .raw_near_rst_n(raw_rst_pay_n),
    .raw_far_rst_n (raw_rst_apb_n),
    .far_stop      (apb_stop[PAY]),
    .far_beat      (beat_apb),
    .stop          (far_stop[PAY]),
    .req           (req[PAY]),
    .ack           (ack[PAY]),
    .ack_data      (bridge_rdata[PAY]),
    .ack_error     (bridge_error[PAY]),
    .strobe        (strobe[PAY]),
    .rdata         (rdata[PAY]),
    .error         (error[PAY])
  );

  pay_regs u_pay_regs (
    .clk      (clk_pay),
    .rst_n    (rst_pay_n),
    .scan_en  (scan_en),
    .strobe   (strobe[PAY]),
    .write    (write_held[PAY]),
    .addr     (addr_held[PAY]),
    .wdata    (wdata_held[PAY]),
    .rdata    (rdata[PAY]),
    .error    (error[PAY]),
    .delivered(delivered),
    .pay_level(pay_level)
  );

endmodule
