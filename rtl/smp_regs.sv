// clk_smp registers
module smp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bridge access
  input  logic        strobe,
  input  logic        write,
  input  logic [4:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        error,

  // settings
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

  // commands
  output logic        acq_start,
  output logic        stop_cmd,
  output logic        capture_cmd,
  output logic        snap_start,

  // status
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
  input  logic [15:0] records_committed,
  input  logic [15:0] records_refused,
  input  logic [3:0]  resweeps,
  input  logic [5:0]  acq_correlators
);

  localparam logic [4:0] RX_CTRL = 5'd0;
  localparam logic [4:0] RX_CMD = 5'd1;
  localparam logic [4:0] RX_STATUS = 5'd2;
  localparam logic [4:0] CARR_NOM = 5'd3;
  localparam logic [4:0] ACQ_WINDOW = 5'd4;
  localparam logic [4:0] ACQ_BIN_FIRST = 5'd5;
  localparam logic [4:0] ACQ_BIN_STEP = 5'd6;
  localparam logic [4:0] ACQ_BIN_COUNT = 5'd7;
  localparam logic [4:0] ACQ_THRESHOLD = 5'd8;
  localparam logic [4:0] ACQ_RESULT = 5'd9;
  localparam logic [4:0] ACQ_PEAK = 5'd10;
  localparam logic [4:0] ACQ_MEAN = 5'd11;
  localparam logic [4:0] ACQ_INFO = 5'd12;
  localparam logic [4:0] DLL_GAIN = 5'd13;
  localparam logic [4:0] CARR_GAINS = 5'd14;
  localparam logic [4:0] LOCK_CTRL = 5'd15;
  localparam logic [4:0] TRACK_CODE = 5'd16;
  localparam logic [4:0] TRACK_FREQ = 5'd17;
  localparam logic [4:0] PROMPT_I = 5'd18;
  localparam logic [4:0] PROMPT_Q = 5'd19;
  localparam logic [4:0] SYNC_WORD = 5'd20;
  localparam logic [4:0] SYNC_LEN = 5'd21;
  localparam logic [4:0] SLIPS = 5'd22;
  localparam logic [4:0] SAMPLES = 5'd23;
  localparam logic [4:0] RECORDS = 5'd24;
  localparam logic [4:0] SMP_SCRATCH = 5'd25;

  logic        load;
  logic [5:0]  ctrl;
  logic [20:0] window;
  logic [31:0] lock_ctrl;
  logic [31:0] scratch;
  logic [3:0]  command_toggle;
  logic [3:0]  command_seen_q;
  logic [3:0]  command_pulse;
  logic [31:0] samples_q;
  logic        writable;
  logic        readable;

  assign load = strobe & write;

  // settings, each loaded whole through its own clock gate
  gated_register #(.WIDTH(6)) u_rx_ctrl (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == RX_CTRL),
    .d({wdata[9:8], wdata[6:4], wdata[0]}),
    .q(ctrl)
  );

  gated_register #(.WIDTH(32)) u_carr_nom (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == CARR_NOM),
    .d(wdata),
    .q(carr_nom)
  );

  gated_register #(.WIDTH(21)) u_acq_window (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == ACQ_WINDOW),
    .d({wdata[26:16], wdata[9:0]}),
    .q(window)
  );

  gated_register #(.WIDTH(32)) u_bin_first (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == ACQ_BIN_FIRST),
    .d(wdata),
    .q(bin_first)
  );

  gated_register #(.WIDTH(32)) u_bin_step (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == ACQ_BIN_STEP),
    .d(wdata),
    .q(bin_step)
  );

  gated_register #(.WIDTH(10)) u_bin_count (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == ACQ_BIN_COUNT),
    .d(wdata[9:0]),
    .q(bin_count)
  );

  gated_register #(.WIDTH(8)) u_threshold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == ACQ_THRESHOLD),
    .d(wdata[7:0]),
    .q(threshold)
  );

  gated_register #(.WIDTH(4)) u_dll_gain (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == DLL_GAIN),
    .d(wdata[3:0]),
    .q(dll_shift)
  );

  gated_register #(.WIDTH(24)) u_carr_gains (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == CARR_GAINS),
    .d(wdata[23:0]),
    .q(carr_gains)
  );

  gated_register #(.WIDTH(32)) u_lock_ctrl (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == LOCK_CTRL),
    .d(wdata),
    .q(lock_ctrl)
  );

  gated_register #(.WIDTH(32)) u_sync_word (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == SYNC_WORD),
    .d(wdata),
    .q(sync_word)
  );

  gated_register #(.WIDTH(6)) u_sync_len (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == SYNC_LEN),
    .d(wdata[5:0]),
    .q(sync_len)
  );

  gated_register #(.WIDTH(32)) u_scratch (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == SMP_SCRATCH),
    .d(wdata),
    .q(scratch)
  );

  assign rx_enable = ctrl[0];
  assign rx_partner = ctrl[3:1];
  assign auto_handoff = ctrl[4];
  assign sync_enable = ctrl[5];
  assign window_start = window[9:0];
  assign window_len = window[20:10];
  assign lock_count = lock_ctrl[7:0];
  assign pull_limit = lock_ctrl[15:8];
  assign slip_limit = lock_ctrl[31:16];

  // toggle on a command write, pulse for one cycle after it
  gated_register #(.WIDTH(4)) u_command (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(load && addr == RX_CMD),
    .d(command_toggle ^ wdata[3:0]),
    .q(command_toggle)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen_q <= 4'd0;
    end else begin
      command_seen_q <= command_toggle;
    end
  end

  assign command_pulse = command_toggle ^ command_seen_q;
  assign acq_start = command_pulse[0];
  assign stop_cmd = command_pulse[1];
  assign capture_cmd = command_pulse[2];
  assign snap_start = command_pulse[3];

  // count sample pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_q <= 32'd0;
    end else if (pair_valid) begin
      samples_q <= samples_q + 32'd1;
    end
  end

  // select the read data
  always_comb begin
    rdata = 32'd0;
    readable = 1'b1;
    writable = 1'b0;
    case (addr)
      RX_CTRL: begin
        rdata = {22'd0, sync_enable, auto_handoff, 1'b0, rx_partner, 3'd0, rx_enable};
        writable = 1'b1;
      end
      RX_CMD: begin
        writable = 1'b1;
      end
      RX_STATUS: begin
        rdata = {12'd0, resweeps, 1'b0, fifo_level, ref_stopped, fifo_full, fifo_closed, time_valid, acq_detected, acq_done, track_state};
      end
      CARR_NOM: begin
        rdata = carr_nom;
        writable = 1'b1;
      end
      ACQ_WINDOW: begin
        rdata = {5'd0, window_len, 6'd0, window_start};
        writable = 1'b1;
      end
      ACQ_BIN_FIRST: begin
        rdata = bin_first;
        writable = 1'b1;
      end
      ACQ_BIN_STEP: begin
        rdata = bin_step;
        writable = 1'b1;
      end
      ACQ_BIN_COUNT: begin
        rdata = {22'd0, bin_count};
        writable = 1'b1;
      end
      ACQ_THRESHOLD: begin
        rdata = {24'd0, threshold};
        writable = 1'b1;
      end
      ACQ_RESULT: begin
        rdata = {acq_detected, 5'd0, result_bin, 6'd0, result_phase};
      end
      ACQ_PEAK: begin
        rdata = peak;
      end
      ACQ_MEAN: begin
        rdata = mean;
      end
      ACQ_INFO: begin
        rdata = {periods, 10'd0, acq_correlators};
      end
      DLL_GAIN: begin
        rdata = {28'd0, dll_shift};
        writable = 1'b1;
      end
      CARR_GAINS: begin
        rdata = {8'd0, carr_gains};
        writable = 1'b1;
      end
      LOCK_CTRL: begin
        rdata = lock_ctrl;
        writable = 1'b1;
      end
      TRACK_CODE: begin
        rdata = code_phase;
      end
      TRACK_FREQ: begin
        rdata = freq_offset;
      end
      PROMPT_I: begin
        rdata = {{8{prompt_i[23]}}, prompt_i};
      end
      PROMPT_Q: begin
        rdata = {{8{prompt_q[23]}}, prompt_q};
      end
      SYNC_WORD: begin
        rdata = sync_word;
        writable = 1'b1;
      end
      SYNC_LEN: begin
        rdata = {26'd0, sync_len};
        writable = 1'b1;
      end
      SLIPS: begin
        rdata = {16'd0, slip_count};
      end
      SAMPLES: begin
        rdata = samples_q;
      end
      RECORDS: begin
        rdata = {records_refused, records_committed};
      end
      SMP_SCRATCH: begin
        rdata = scratch;
        writable = 1'b1;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  // refuse unmapped addresses and writes to read-only registers
  assign error = write ? ~writable : ~readable;

endmodule
