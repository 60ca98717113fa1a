// Acquisition
module orr_acq #(
  parameter int N = 24,
  parameter int OFFSET_LEAD = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        acq_start,
  input  logic        stop_cmd,
  input  logic [9:0]  window_start,
  input  logic [10:0] window_len,
  input  logic [31:0] bin_first,
  input  logic [31:0] bin_step,
  input  logic [9:0]  bin_count,
  input  logic [7:0]  threshold,
  input  logic        auto_handoff,
  input  logic [7:0]  pull_limit,
  input  logic [1:0]  tracking_state,
  input  logic        lock_dump_good,
  input  logic        lock_dump_bad,
  input  logic        bb_valid,
  input  logic [7:0]  bb_i0,
  input  logic [7:0]  bb_q0,
  input  logic [7:0]  bb_i1,
  input  logic [7:0]  bb_q1,
  input  logic        acq_code_ack,
  input  logic [31:0] acq_code_word,
  input  logic [31:0] grid0_rdata,
  input  logic [31:0] grid1_rdata,
  output logic        sweep_start,
  output logic [3:0]  resweeps,
  output logic        acq_busy,
  output logic        acq_done,
  output logic        acq_detected,
  output logic [9:0]  result_phase,
  output logic [9:0]  result_bin,
  output logic [31:0] peak,
  output logic [31:0] mean,
  output logic [15:0] periods,
  output logic        acq_active,
  output logic [31:0] acq_offset,
  output logic        handoff,
  output logic [31:0] handoff_code,
  output logic [31:0] handoff_offset,
  output logic        acq_code_req,
  output logic [4:0]  acq_code_index,
  output logic        grid0_select,
  output logic        grid0_write,
  output logic [8:0]  grid0_addr,
  output logic [31:0] grid0_wdata,
  output logic        grid1_select,
  output logic        grid1_write,
  output logic [8:0]  grid1_addr,
  output logic [31:0] grid1_wdata
);

  // correlators see the baseband this many cycles after the epoch
  localparam int CORR_DELAY = 4;

  typedef enum logic [1:0] {
    SWEEP_IDLE   = 2'd0,
    SWEEP_ARMED  = 2'd1,
    SWEEP_RUN    = 2'd2,
    SWEEP_FINISH = 2'd3
  } sweep_t;

  sweep_t      sweep;
  sweep_t      sweep_now;
  logic [12:0] epoch;
  logic [8:0]  corr_slot;
  logic        period_end;
  logic        offset_step;
  logic        rearm;
  logic        abort;
  logic        arm;
  logic        decide;
  logic        finish;
  logic        found;
  logic        new_best;
  logic        handoff_q;

  logic        period_valid;
  logic        period_first;
  logic [9:0]  period_bin;
  logic [10:0] period_remaining;
  logic [9:0]  period_phase;
  logic [5:0]  period_count;
  logic        period_last;
  logic        bin_last;
  logic [10:0] window_length;
  logic        start_period;
  logic        new_bin;
  logic [9:0]  next_phase;

  logic        judged_last;
  logic [9:0]  judged_bin;
  logic [31:0] judged_offset;
  logic [31:0] best_offset;

  logic [N-1:0] active_mask;
  logic [N-1:0] draining_mask;
  logic [N-1:0] count_mask;

  logic        dump_valid;
  logic        dump_first;
  logic        dump_last;
  logic        dump_zero;
  logic        dump_final;
  logic [9:0]  dump_phase;
  logic [5:0]  dump_count;

  logic [N-1:0]      taps;
  logic [N-1:0][8:0] pair_i;
  logic [N-1:0][8:0] pair_q;
  logic [N-1:0]      restart;
  logic [11:0]       chain [N+1];
  logic [22:0]       square;
  logic [22:0]       square_i;
  logic [23:0]       power;

  logic [7:0]  read_index;
  logic [7:0]  write_index;
  logic        read_now;
  logic        write_now;
  logic [9:0]  read_phase;
  logic [9:0]  write_phase;
  logic [31:0] grid0_data;
  logic [31:0] grid1_data;
  logic [31:0] cell_before;
  logic        grid_write;
  logic [8:0]  grid_addr;
  logic [31:0] grid_wdata;
  logic        update_final;
  logic        update_first;
  logic        update_last;
  logic [9:0]  update_phase;

  logic        peak_done;
  logic        peak_detected;
  logic [31:0] bin_peak;
  logic [9:0]  bin_phase;
  logic [31:0] bin_mean;

  // count the local code epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 13'd0;
    end else begin
      epoch <= epoch + 13'd1;
    end
  end

  assign corr_slot = epoch[8:0] - 9'(CORR_DELAY);
  assign period_end = (epoch == 13'h1fff);
  assign offset_step = (epoch == 13'(8191 - OFFSET_LEAD));

  // decode the window and the period under test
  assign window_length = (window_len == 11'd0 || window_len > 11'd1024) ? 11'd1024 : window_len;
  assign period_last = (period_remaining <= 11'(N));
  assign period_count = period_last ? period_remaining[5:0] : 6'(N);
  assign bin_last = ({1'b0, period_bin} + 11'd1 >= {1'b0, bin_count});

  assign sweep_now = arm ? SWEEP_ARMED : sweep;
  assign new_bin = (sweep_now == SWEEP_ARMED) | period_last;
  assign start_period = (sweep_now == SWEEP_ARMED) | ((sweep_now == SWEEP_RUN) & ~(period_last & bin_last));
  assign next_phase = new_bin ? window_start : period_phase + 10'(N);

  // arm again when lock does not hold after a hand-off
  resweep_control u_resweep (
    .clk            (clk),
    .rst_n          (rst_n),
    .pull_limit     (pull_limit),
    .enable         (enable),
    .auto_handoff   (auto_handoff),
    .acq_start_write(acq_start),
    .stop_cmd       (stop_cmd),
    .acq_done       (acq_done),
    .acq_detected   (acq_detected),
    .tracking_state (tracking_state),
    .lock_dump_good (lock_dump_good),
    .lock_dump_bad  (lock_dump_bad),
    .epoch_high     (epoch[12]),
    .rearm          (rearm),
    .resweeps       (resweeps)
  );

  assign sweep_start = acq_start | rearm;

  // sequence the sweep, starting at once when ACQ_START comes in the last cycle of a period
  assign arm = sweep_start & enable;
  assign abort = sweep_start | stop_cmd | ~enable;
  assign decide = peak_done & (sweep != SWEEP_IDLE) & (sweep != SWEEP_ARMED);

  // go on past a detected bin while each next bin is detected with a larger peak
  assign new_best = peak_detected & (~found | (bin_peak > peak));
  assign finish = decide & (judged_last | (found & ~new_best));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else if (arm) begin
      found <= 1'b0;
    end else if (decide && peak_detected) begin
      found <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= SWEEP_IDLE;
      period_valid <= 1'b0;
      periods <= 16'd0;
    end else if ((abort || finish) && !arm) begin
      sweep <= SWEEP_IDLE;
      period_valid <= 1'b0;
    end else if (period_end) begin
      if (sweep_now == SWEEP_ARMED) begin
        periods <= 16'd0;
      end else if (sweep_now == SWEEP_RUN) begin
        periods <= periods + 16'd1;
      end
      if (start_period) begin
        sweep <= SWEEP_RUN;
        period_valid <= 1'b1;
      end else if (sweep_now == SWEEP_RUN) begin
        sweep <= SWEEP_FINISH;
        period_valid <= 1'b0;
      end
    end else if (arm) begin
      sweep <= SWEEP_ARMED;
      period_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (period_end && start_period) begin
      period_first <= new_bin;
      period_phase <= next_phase;
      if (new_bin) begin
        period_remaining <= window_length;
      end else begin
        period_remaining <= period_remaining - 11'(N);
      end
      if (sweep_now == SWEEP_ARMED) begin
        period_bin <= 10'd0;
      end else if (period_last) begin
        period_bin <= period_bin + 10'd1;
      end
    end
  end

  assign acq_busy = (sweep != SWEEP_IDLE);
  assign acq_active = acq_busy;

  // step the carrier offset ahead of each new bin and keep the one judged
  always_ff @(posedge clk) begin
    if (arm) begin
      acq_offset <= bin_first;
    end else if (offset_step && sweep == SWEEP_RUN && period_last) begin
      judged_offset <= acq_offset;
      judged_bin <= period_bin;
      judged_last <= bin_last;
      if (!bin_last) begin
        acq_offset <= acq_offset + bin_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && new_best) begin
      best_offset <= judged_offset;
    end
  end

  assign handoff_offset = best_offset;

  // feed the code delay line
  acq_delay_line #(
    .N(N)
  ) u_delay_line (
    .clk       (clk),
    .rst_n     (rst_n),
    .fetch     (period_end & start_period & (arm | ~abort)),
    .first_chip(-next_phase),
    .shift     (corr_slot[2:0] == 3'd7),
    .code_ack  (acq_code_ack),
    .code_word (acq_code_word),
    .code_req  (acq_code_req),
    .code_index(acq_code_index),
    .taps      (taps)
  );

  // broadcast the baseband
  acq_broadcast #(
    .N(N)
  ) u_broadcast (
    .clk        (clk),
    .bb_valid   (bb_valid),
    .bb_i0      (bb_i0),
    .bb_q0      (bb_q0),
    .bb_i1      (bb_i1),
    .bb_q1      (bb_q1),
    .block_start(epoch[8:0] == 9'd0),
    .pair_i     (pair_i),
    .pair_q     (pair_q),
    .restart    (restart)
  );

  // enable the correlators of the period, and the last ones until they are drained
  always_comb begin
    for (int k = 0; k < N; k++) begin
      count_mask[k] = (6'(k) < period_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mask <= '0;
      draining_mask <= '0;
    end else if (abort || finish) begin
      active_mask <= '0;
      draining_mask <= '0;
    end else if (epoch == 13'(CORR_DELAY - 1)) begin
      draining_mask <= active_mask;
      active_mask <= period_valid ? count_mask : '0;
    end else if (epoch == 13'(2 * N + CORR_DELAY + 2)) begin
      draining_mask <= '0;
    end
  end

  // run the correlators
  assign chain[N] = 12'd0;

  for (genvar k = 0; k < N; k++) begin : g_correlator
    acq_correlator u_correlator (
      .clk      (clk),
      .enable   (active_mask[k] | draining_mask[k]),
      .scan_en  (scan_en),
      .chip     (taps[k]),
      .restart  (restart[k]),
      .pair_i   (pair_i[k]),
      .pair_q   (pair_q[k]),
      .chain_in (chain[k+1]),
      .chain_out(chain[k])
    );
  end

  // describe each block for its dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (abort || finish) begin
      dump_valid <= 1'b0;
    end else if (epoch[8:0] == 9'h1ff) begin
      dump_valid <= period_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch[8:0] == 9'h1ff) begin
      dump_first <= period_first;
      dump_last <= period_last;
      dump_zero <= (epoch[12:9] == 4'd0);
      dump_final <= (epoch[12:9] == 4'd15);
      dump_phase <= period_phase;
      dump_count <= period_count;
    end
  end

  // square I then Q of each correlator in turn
  acq_squarer u_squarer (
    .clk   (clk),
    .scaled(chain[0]),
    .square(square)
  );

  always_ff @(posedge clk) begin
    square_i <= square;
    power <= {1'b0, square_i} + {1'b0, square};
  end

  // read each cell, then write it with the power added, three cycles later
  assign read_index = 8'((corr_slot - 9'd2) >> 1);
  assign write_index = 8'((corr_slot - 9'd5) >> 1);
  assign read_now = dump_valid & ~dump_zero & ~corr_slot[0] & (corr_slot >= 9'd2) & (read_index < {2'd0, dump_count});
  assign write_now = dump_valid & corr_slot[0] & (corr_slot >= 9'd5) & (write_index < {2'd0, dump_count});
  assign read_phase = dump_phase + {2'd0, read_index};
  assign write_phase = dump_phase + {2'd0, write_index};

  always_ff @(posedge clk) begin
    grid0_data <= grid0_rdata;
    grid1_data <= grid1_rdata;
  end

  assign cell_before = write_phase[0] ? grid1_data : grid0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid0_select <= 1'b0;
      grid1_select <= 1'b0;
      grid_write <= 1'b0;
      update_final <= 1'b0;
    end else begin
      grid0_select <= (read_now & ~read_phase[0]) | (write_now & ~write_phase[0]);
      grid1_select <= (read_now & read_phase[0]) | (write_now & write_phase[0]);
      grid_write <= write_now;
      update_final <= write_now & dump_final & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      grid_addr <= read_phase[9:1];
    end else if (write_now) begin
      grid_addr <= write_phase[9:1];
      grid_wdata <= (dump_zero ? 32'd0 : cell_before) + {8'd0, power};
      update_first <= dump_first & (write_index == 8'd0);
      update_last <= dump_last & (write_index == {2'd0, dump_count} - 8'd1);
      update_phase <= write_phase;
    end
  end

  assign grid0_write = grid_write;
  assign grid1_write = grid_write;
  assign grid0_addr = grid_addr;
  assign grid1_addr = grid_addr;
  assign grid0_wdata = grid_wdata;
  assign grid1_wdata = grid_wdata;

  // assert that a dump writes each cell once, at stepping addresses
  assert property (@(posedge clk)
    (grid0_select && grid_write) |-> !$past(grid0_select && grid_write, 1) && !$past(grid0_select && grid_write, 2)
      && !$past(grid0_select && grid_write, 3) && (!$past(grid0_select && grid_write, 4) || grid_addr == $past(grid_addr, 4) + 9'd1));
  assert property (@(posedge clk)
    (grid1_select && grid_write) |-> !$past(grid1_select && grid_write, 1) && !$past(grid1_select && grid_write, 2)
      && !$past(grid1_select && grid_write, 3) && (!$past(grid1_select && grid_write, 4) || grid_addr == $past(grid_addr, 4) + 9'd1));

  // search the peak of each bin on the last writes of its periods
  acq_peak u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (sweep_start | stop_cmd | ~enable),
    .update       (update_final),
    .bin_first    (update_first),
    .bin_last     (update_last),
    .value        (grid_wdata),
    .phase        (update_phase),
    .window_length(window_length),
    .threshold    (threshold),
    .done         (peak_done),
    .detected     (peak_detected),
    .bin_peak     (bin_peak),
    .bin_phase    (bin_phase),
    .bin_mean     (bin_mean)
  );

  // keep the best detected bin, else the best one, and hand off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_done <= 1'b0;
      acq_detected <= 1'b0;
      handoff_q <= 1'b0;
      result_phase <= 10'd0;
      result_bin <= 10'd0;
      peak <= 32'd0;
      mean <= 32'd0;
    end else begin
      handoff_q <= finish & (found | peak_detected) & auto_handoff & ~abort;
      if (sweep_start) begin
        acq_done <= 1'b0;
        acq_detected <= 1'b0;
      end else if (finish) begin
        acq_done <= 1'b1;
        acq_detected <= found | peak_detected;
      end
      if (decide && (found ? new_best : (peak_detected || judged_bin == 10'd0 || bin_peak > peak))) begin
        result_phase <= bin_phase;
        result_bin <= judged_bin;
        peak <= bin_peak;
        mean <= bin_mean;
      end
    end
  end

  // cancel the hand-off with a command in its own cycle, as in the decision cycle
  // The re-arm is left out of the cancel because it cannot fire in a hand-off
  // cycle, and its logic would otherwise sit ahead of the hand-off's wide fan-out.
  assign handoff = handoff_q & ~acq_start & ~stop_cmd & enable;

  assert property (@(posedge clk) disable iff (!rst_n) handoff_q |-> !rearm);

  // give tracking the prompt phase of the cycle after the hand-off
  always_ff @(posedge clk) begin
    if (decide) begin
      handoff_code <= {epoch + 13'd2, 19'd0} - {(new_best ? bin_phase : result_phase), 22'd0};
    end
  end

endmodule
