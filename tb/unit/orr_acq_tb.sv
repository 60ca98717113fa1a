// Acquisition unit testbench
`timescale 1ns/1ps
module orr_acq_tb;

  localparam int N = 16;
  localparam int PARTNER = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        acq_start = 1'b0;
  logic        stop_cmd = 1'b0;
  logic [9:0]  window_start = '0;
  logic [10:0] window_len = '0;
  logic [31:0] bin_first = '0;
  logic [31:0] bin_step = '0;
  logic [9:0]  bin_count = '0;
  logic [7:0]  threshold = '0;
  logic        auto_handoff = 1'b0;
  logic        bb_valid;
  logic [7:0]  bb_i0;
  logic [7:0]  bb_q0;
  logic [7:0]  bb_i1;
  logic [7:0]  bb_q1;

  logic        acq_code_ack;
  logic [31:0] acq_code_word;
  logic [31:0] grid0_rdata;
  logic [31:0] grid1_rdata;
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
  logic        grid0_select;
  logic        grid0_write;
  logic [8:0]  grid0_addr;
  logic [31:0] grid0_wdata;
  logic        grid1_select;
  logic        grid1_write;
  logic [8:0]  grid1_addr;
  logic [31:0] grid1_wdata;

  logic        trk_code_ack;
  logic [31:0] trk_code_word;
  logic        mem_select;
  logic [7:0]  mem_addr;
  logic [31:0] mem_rdata;
  logic        load_select = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [31:0] load_data = '0;
  logic [31:0] load_rdata;

  localparam int SLOTS = 2;
  localparam int MAX_BINS = 8;

  // ways to end a sweep early, and where
  localparam int NONE = 0;
  localparam int STOP = 1;
  localparam int DISABLE = 2;
  localparam int RESTART = 3;
  localparam int IN_BIN = 0;
  localparam int AT_DECISION = 1;
  localparam int BEFORE_DECISION = 2;

  logic [1023:0] code;
  int          cycle = 0;
  int          errors = 0;
  int          invalid_from = 0;
  int          invalid_to = 0;

  // baseband of each sweep, bin by bin
  int          slot_start [SLOTS];
  int          amplitude [SLOTS][MAX_BINS];
  int          signal_phase [SLOTS][MAX_BINS];
  int          noise_scale [SLOTS][MAX_BINS];
  int          noise_seed [SLOTS][MAX_BINS];

  // model of each bin and of each decision
  int          period_i [8192];
  int          period_q [8192];
  longint      model_grid [1024];
  int          bin_phase [SLOTS][MAX_BINS];
  int          after_phase [SLOTS][MAX_BINS];
  int          after_bin [SLOTS][MAX_BINS];
  longint      after_peak [SLOTS][MAX_BINS];
  longint      after_mean [SLOTS][MAX_BINS];
  int          stop_bin [SLOTS];
  int          best_bin [SLOTS];
  bit          any_detected [SLOTS];
  int          intent_stop [SLOTS];
  int          intent_result [SLOTS];
  bit          intent_detected [SLOTS];

  // checks made in every cycle of a sweep
  localparam int RESULTS = 0;
  localparam int FLAGS = 1;
  localparam int HANDOFF = 2;
  localparam int HANDOFF_VALUES = 3;
  localparam int ACQUIRING = 4;
  localparam int OFFSET = 5;
  localparam int PERIODS_COUNT = 6;
  localparam int GRID = 7;
  localparam string CHECK_NAMES [8] = '{"results", "ACQ_DONE and DETECTED", "hand-off pulse", "hand-off code and offset",
                                        "acquiring", "carrier offset", "PERIODS", "grid"};
  int          mismatches [8];

  // what the results and PERIODS hold between sweeps, 0 from reset
  int          held_phase = 0;
  int          held_bin = 0;
  longint      held_peak = 0;
  longint      held_mean = 0;
  int          held_periods = 0;
  bit          held_known = 1'b1;

  always #6.1 clk = ~clk;

  // count cycles from the reset release like the epoch
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // make a repeatable noise value for a key and lane
  function automatic int noise(int key, int lane);
    int h;
    h = key * 1103515245 + lane * 747796405 + 12345;
    h = h ^ (h >>> 13);
    h = h * 1274126177;
    return ((h >>> 16) & 32'h3f) - 32;
  endfunction

  function automatic int chip_value(int index);
    return code[index & 1023] ? -1 : 1;
  endfunction

  function automatic int periods_per_bin();
    return (int'(window_len) + N - 1) / N;
  endfunction

  function automatic int bin_cycles();
    return periods_per_bin() * 8192;
  endfunction

  function automatic int decision_cycle(int slot, int bin);
    int last_phases;
    last_phases = int'(window_len) - (periods_per_bin() - 1) * N;
    return slot_start[slot] + (bin + 1) * bin_cycles() + 2 * last_phases + 60;
  endfunction

  function automatic logic [31:0] bin_offset(int bin);
    return bin_first + 32'(bin) * bin_step;
  endfunction

  // Build the baseband of a cycle. A seeded bin takes its noise from its seed and the cycle
  // within the bin, so two bins with the same seed and signal give the same grid.
  function automatic int sample(int c, int lane);
    int value;
    int slot;
    int offset;
    int bin;
    int key;
    int level;
    if (c >= invalid_from && c < invalid_to) begin
      return 0;
    end
    slot = -1;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_start[k] >= 0 && c >= slot_start[k] && (slot < 0 || slot_start[k] > slot_start[slot])) begin
        slot = k;
      end
    end
    if (slot < 0) begin
      return noise(c, lane);
    end
    offset = c - slot_start[slot];
    bin = offset / bin_cycles();
    if (bin >= MAX_BINS) begin
      return noise(c, lane);
    end
    key = (noise_seed[slot][bin] < 0) ? c : noise_seed[slot][bin] * 65536 + offset % bin_cycles();
    level = (lane == 0 || lane == 2) ? amplitude[slot][bin] : amplitude[slot][bin] / 2;
    value = noise(key, lane) * noise_scale[slot][bin] + level * chip_value(((c % 8192) >> 3) - signal_phase[slot][bin]);
    return int'($signed(8'(value)));
  endfunction

  always_comb begin
    bb_valid = !(cycle >= invalid_from && cycle < invalid_to);
    bb_i0 = bb_valid ? 8'(sample(cycle, 0)) : 8'h5a;
    bb_q0 = bb_valid ? 8'(sample(cycle, 1)) : 8'ha5;
    bb_i1 = bb_valid ? 8'(sample(cycle, 2)) : 8'h33;
    bb_q1 = bb_valid ? 8'(sample(cycle, 3)) : 8'hcc;
  end

  // grid, PEAK, PHASE, MEAN and detection of one bin of a sweep
  task automatic model_bin(input int slot, input int bin, output longint peak_value, output int phase_value,
                           output longint mean_value, output bit detected);
    int     base;
    int     phase;
    int     sum_i;
    int     sum_q;
    int     chip;
    longint value;
    longint total;
    total = 0;
    peak_value = -1;
    phase_value = 0;
    for (int j = 0; j < periods_per_bin(); j++) begin
      base = slot_start[slot] + bin * bin_cycles() + j * 8192;
      for (int e = 0; e < 8192; e++) begin
        period_i[e] = sample(base + e, 0) + sample(base + e, 2);
        period_q[e] = sample(base + e, 1) + sample(base + e, 3);
      end
      for (int k = 0; k < N && j * N + k < int'(window_len); k++) begin
        phase = (int'(window_start) + j * N + k) % 1024;
        value = 0;
        for (int block = 0; block < 16; block++) begin
          sum_i = 0;
          sum_q = 0;
          for (int e = block * 512; e < block * 512 + 512; e++) begin
            chip = chip_value((e >> 3) - phase);
            sum_i += chip * period_i[e];
            sum_q += chip * period_q[e];
          end
          value += longint'(sum_i >>> 6) * longint'(sum_i >>> 6) + longint'(sum_q >>> 6) * longint'(sum_q >>> 6);
        end
        model_grid[phase] = value;
        total += value;
        if (value > peak_value) begin
          peak_value = value;
          phase_value = phase;
        end
      end
    end
    mean_value = total / longint'(window_len);
    detected = (16 * peak_value >= longint'(threshold) * mean_value);
  endtask

  // Apply the sweep rule to the model's bins: the results each decision leaves, the bin that
  // stops the sweep and the best detected bin.
  task automatic predict(input int slot);
    bit     found;
    bit     new_best;
    bit     stops;
    bit     take;
    bit     detected;
    longint best_peak;
    longint kept_peak;
    longint kept_mean;
    int     kept_phase;
    int     kept_bin;
    longint peak_value;
    longint mean_value;
    int     phase_value;
    string  text;
    found = 1'b0;
    best_peak = -1;
    kept_peak = -1;
    kept_mean = 0;
    kept_phase = 0;
    kept_bin = 0;
    best_bin[slot] = -1;
    stop_bin[slot] = -1;
    for (int bin = 0; bin < int'(bin_count); bin++) begin
      model_bin(slot, bin, peak_value, phase_value, mean_value, detected);
      bin_phase[slot][bin] = phase_value;
      new_best = detected && (!found || peak_value > best_peak);
      take = found ? new_best : (bin == 0 || detected || peak_value > kept_peak);
      stops = (bin == int'(bin_count) - 1) || (found && !new_best);
      if (take) begin
        kept_peak = peak_value;
        kept_mean = mean_value;
        kept_phase = phase_value;
        kept_bin = bin;
      end
      if (new_best) begin
        best_bin[slot] = bin;
        best_peak = peak_value;
      end
      found = found | detected;
      after_phase[slot][bin] = kept_phase;
      after_bin[slot][bin] = kept_bin;
      after_peak[slot][bin] = kept_peak;
      after_mean[slot][bin] = kept_mean;
      text = detected ? "detected" : "not detected";
      if (new_best) text = {text, ", new best"};
      if (stops) text = {text, ", stops the sweep"};
      $display("  model bin %0d: PEAK %0d at phase %0d, MEAN %0d, 16 PEAK / MEAN %0d, %s", bin, peak_value,
               phase_value, mean_value, (mean_value > 0) ? 16 * peak_value / mean_value : -1, text);
      if (stops) begin
        stop_bin[slot] = bin;
        break;
      end
    end
    any_detected[slot] = found;

    // hold each case to the corner it was written for
    if (stop_bin[slot] != intent_stop[slot] || (intent_result[slot] >= 0 && after_bin[slot][stop_bin[slot]] != intent_result[slot]) ||
        found != intent_detected[slot]) begin
      $display("FAIL case set-up: the model stops at bin %0d with bin %0d, detected %0d; the case wants bin %0d with bin %0d, detected %0d",
               stop_bin[slot], after_bin[slot][stop_bin[slot]], found, intent_stop[slot], intent_result[slot], intent_detected[slot]);
      errors++;
    end
  endtask

  orr_acq #(
    .N(N)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (enable),
    .acq_start     (acq_start),
    .stop_cmd      (stop_cmd),
    .window_start  (window_start),
    .window_len    (window_len),
    .bin_first     (bin_first),
    .bin_step      (bin_step),
    .bin_count     (bin_count),
    .threshold     (threshold),
    .auto_handoff  (auto_handoff),
    .bb_valid      (bb_valid),
    .bb_i0         (bb_i0),
    .bb_q0         (bb_q0),
    .bb_i1         (bb_i1),
    .bb_q1         (bb_q1),
    .acq_code_ack  (acq_code_ack),
    .acq_code_word (acq_code_word),
    .grid0_rdata   (grid0_rdata),
    .grid1_rdata   (grid1_rdata),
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

  orr_code_port u_code_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .partner       (3'(PARTNER)),
    .trk_code_req  (1'b0),
    .trk_code_index(5'd0),
    .acq_code_req  (acq_code_req),
    .acq_code_index(acq_code_index),
    .mem_rdata     (mem_rdata),
    .trk_code_ack  (trk_code_ack),
    .trk_code_word (trk_code_word),
    .acq_code_ack  (acq_code_ack),
    .acq_code_word (acq_code_word),
    .mem_select    (mem_select),
    .mem_addr      (mem_addr)
  );

  sram_256x32 u_code (
    .test_mode(1'b0),
    .clk_0    (clk),
    .select_0 (load_select),
    .write_0  (1'b1),
    .wmask_0  (4'hf),
    .addr_0   (load_addr),
    .wdata_0  (load_data),
    .rdata_0  (load_rdata),
    .clk_1    (clk),
    .select_1 (mem_select),
    .addr_1   (mem_addr),
    .rdata_1  (mem_rdata)
  );

  sram_512x32 u_grid0 (
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .clk_0    (clk),
    .select_0 (grid0_select),
    .write_0  (grid0_write),
    .wmask_0  (4'hf),
    .addr_0   (grid0_addr),
    .wdata_0  (grid0_wdata),
    .rdata_0  (grid0_rdata)
  );

  sram_512x32 u_grid1 (
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .clk_0    (clk),
    .select_0 (grid1_select),
    .write_0  (grid1_write),
    .wmask_0  (4'hf),
    .addr_0   (grid1_addr),
    .wdata_0  (grid1_wdata),
    .rdata_0  (grid1_rdata)
  );

  // count a mismatch, printing the first of each check in a sweep
  task automatic mismatch(input int check_index, input string text);
    errors++;
    if (mismatches[check_index] == 0) begin
      $display("FAIL %s: %s", CHECK_NAMES[check_index], text);
    end
    mismatches[check_index]++;
  endtask

  task automatic clear_slots();
    for (int k = 0; k < SLOTS; k++) begin
      slot_start[k] = -1;
      intent_stop[k] = -1;
      intent_result[k] = -1;
      intent_detected[k] = 1'b0;
      for (int b = 0; b < MAX_BINS; b++) begin
        amplitude[k][b] = 0;
        signal_phase[k][b] = 0;
        noise_scale[k][b] = 1;
        noise_seed[k][b] = -1;
      end
    end
  endtask

  task automatic set_bin(input int slot, input int bin, input int level, input int phase, input int scale, input int seed);
    amplitude[slot][bin] = level;
    signal_phase[slot][bin] = phase;
    noise_scale[slot][bin] = scale;
    noise_seed[slot][bin] = seed;
  endtask

  task automatic intend(input int slot, input int stop, input int result, input bit detected);
    intent_stop[slot] = stop;
    intent_result[slot] = result;
    intent_detected[slot] = detected;
  endtask

  task automatic setup(input int start, input int length, input int bin_total, input int ratio, input logic [31:0] first,
                       input logic [31:0] step, input bit handoff_on);
    clear_slots();
    window_start = 10'(start);
    window_len = 11'(length);
    bin_count = 10'(bin_total);
    threshold = 8'(ratio);
    bin_first = first;
    bin_step = step;
    auto_handoff = handoff_on;
  endtask

  // Arm a sweep in a cycle with the given epoch (-1 for the next cycle), end it early if asked,
  // and compare every output in every cycle with what the model and the sweep rule give, up to
  // a bin's length past the last decision. A restart arms a second sweep on slot 1.
  task automatic run_sweep(input string name, input int arm_epoch, input int kind, input int place_bin, input int place);
    int          a;
    int          x;
    int          final_slot;
    int          final_stop;
    int          end_busy;
    int          last_cycle;
    int          handoff_at;
    int          open_at;
    int          open_bin;
    bit          open_stopping;
    bit          by_decision;
    bit          judge_held;
    int          expect_phase;
    int          expect_bin;
    longint      expect_peak;
    longint      expect_mean;
    bit          expect_done;
    bit          expect_detected;
    bit          expect_busy;
    int          expect_periods;
    int          limit [SLOTS];
    int          slot;
    int          bin;
    int          from;
    logic [31:0] expect_code;
    logic [31:0] cell_value;
    int          phase;
    string       text;

    $display("%s", name);
    mismatches = '{default: 0};
    @(negedge clk);
    if (arm_epoch >= 0) begin
      while (cycle % 8192 != arm_epoch) @(negedge clk);
    end
    a = cycle;
    acq_start = 1'b1;
    slot_start[0] = a - a % 8192 + 8192;
    $display("  armed in cycle %0d (E = %0d), W = %0d from %0d, %0d bins of %0d periods, R = %0d, first period at cycle %0d",
             a, a % 8192, window_len, window_start, bin_count, periods_per_bin(), threshold, slot_start[0]);
    predict(0);

    // place the early end
    x = -1;
    if (kind != NONE) begin
      case (place)
        IN_BIN: x = slot_start[0] + place_bin * bin_cycles() + 3000;
        AT_DECISION: x = decision_cycle(0, place_bin);
        default: x = decision_cycle(0, place_bin) - 1;
      endcase
      text = (kind == STOP) ? "STOP" : (kind == DISABLE) ? "ENABLE = 0" : "ACQ_START";
      if (place == IN_BIN) text = {text, " within bin"};
      else if (place == AT_DECISION) text = {text, " in the decision cycle of bin"};
      else text = {text, " in the cycle before the decision on bin"};
      $display("  %s %0d, cycle %0d (E = %0d)", text, place_bin, x, x % 8192);
    end
    if (kind == RESTART) begin
      slot_start[1] = x - x % 8192 + 8192;
      $display("  new sweep, first period at cycle %0d", slot_start[1]);
      predict(1);
    end

    // the decisions taken, and one in the cycle of the early end
    open_at = -1;
    open_bin = -1;
    open_stopping = 1'b0;
    if (kind != NONE) begin
      for (int b = 0; b <= stop_bin[0]; b++) begin
        if (decision_cycle(0, b) == x) begin
          open_at = x + 1;
          open_bin = b;
          open_stopping = (b == stop_bin[0]);
        end
      end
    end
    final_slot = (kind == RESTART) ? 1 : 0;
    final_stop = decision_cycle(final_slot, stop_bin[final_slot]);
    by_decision = (kind == NONE || kind == RESTART);
    limit[0] = (stop_bin[0] + 1) * periods_per_bin();
    if (kind != NONE && (x - slot_start[0]) / 8192 < limit[0]) begin
      limit[0] = (x - slot_start[0]) / 8192;
    end
    limit[1] = (kind == RESTART) ? (stop_bin[1] + 1) * periods_per_bin() : 0;
    end_busy = (kind == STOP || kind == DISABLE) ? ((x < final_stop) ? x : final_stop) : final_stop;
    handoff_at = (by_decision && any_detected[final_slot] && auto_handoff) ? final_stop + 1 : -1;
    last_cycle = ((end_busy > decision_cycle(0, stop_bin[0])) ? end_busy : decision_cycle(0, stop_bin[0])) + bin_cycles() + 300;

    // what the outputs hold before the sweep decides
    expect_phase = held_phase;
    expect_bin = held_bin;
    expect_peak = held_peak;
    expect_mean = held_mean;
    expect_done = 1'b0;
    expect_detected = 1'b0;
    judge_held = held_known;
    if (!held_known) begin
      $display("  the results and PERIODS held from the last sweep, which failed, are judged only from this sweep's first decision");
    end

    for (int c = a + 1; c <= last_cycle; c++) begin
      @(negedge clk);

      // drive the inputs of this cycle
      if (c == a + 1) acq_start = 1'b0;
      if (c == x) begin
        if (kind == STOP) stop_cmd = 1'b1;
        if (kind == DISABLE) enable = 1'b0;
        if (kind == RESTART) acq_start = 1'b1;
      end
      if (c == x + 1) begin
        stop_cmd = 1'b0;
        acq_start = 1'b0;
      end
      if (c == x + 64) enable = 1'b1;

      // take the decisions that the last cycle made
      for (int k = 0; k <= final_slot; k++) begin
        for (int b = 0; b <= stop_bin[k]; b++) begin
          if (decision_cycle(k, b) + 1 == c && (k == 1 || kind == NONE || decision_cycle(k, b) < x)) begin
            expect_phase = after_phase[k][b];
            expect_bin = after_bin[k][b];
            expect_peak = after_peak[k][b];
            expect_mean = after_mean[k][b];
            judge_held = 1'b1;
            if (k == final_slot && b == stop_bin[k]) begin
              expect_done = 1'b1;
              expect_detected = any_detected[k];
            end
            $display("  decision on bin %0d in cycle %0d (E = %0d): result bin %0d phase %0d PEAK %0d MEAN %0d, PERIODS %0d, ACQ_DONE %0d DETECTED %0d",
                     b, c - 1, (c - 1) % 8192, result_bin, result_phase, peak, mean, periods, acq_done, acq_detected);
          end
        end
      end

      // take the decision made in the cycle of the early end
      if (c == open_at) begin
        expect_phase = after_phase[0][open_bin];
        expect_bin = after_bin[0][open_bin];
        expect_peak = after_peak[0][open_bin];
        expect_mean = after_mean[0][open_bin];
        judge_held = 1'b1;
        if (open_stopping && kind != RESTART) begin
          expect_done = 1'b1;
          expect_detected = any_detected[0];
        end
        $display("  decision on bin %0d in the cycle of the early end: result bin %0d phase %0d PEAK %0d MEAN %0d, ACQ_DONE %0d DETECTED %0d, hand-off %0d in the next cycle",
                 open_bin, result_bin, result_phase, peak, mean, acq_done, acq_detected, handoff);
      end

      // results, flags and hand-off
      if (judge_held && (result_bin != expect_bin || result_phase != expect_phase || peak != expect_peak || mean != expect_mean)) begin
        mismatch(RESULTS, $sformatf("cycle %0d: results bin %0d phase %0d PEAK %0d MEAN %0d, expected bin %0d phase %0d PEAK %0d MEAN %0d",
                           c, result_bin, result_phase, peak, mean, expect_bin, expect_phase, expect_peak, expect_mean));
      end
      if (acq_done !== expect_done || acq_detected !== expect_detected) begin
        mismatch(FLAGS, $sformatf("cycle %0d: ACQ_DONE %0d DETECTED %0d, expected %0d %0d", c, acq_done, acq_detected,
                           expect_done, expect_detected));
      end
      if (handoff !== (c == handoff_at)) begin
        mismatch(HANDOFF, $sformatf("cycle %0d: hand-off %0d, expected %0d", c, handoff, c == handoff_at));
      end
      if (c == handoff_at && handoff === 1'b1) begin
        expect_code = 32'(((c + 1) % 8192) * 524288 - bin_phase[final_slot][best_bin[final_slot]] * 4194304);
        if (handoff_code !== expect_code || handoff_offset !== bin_offset(best_bin[final_slot])) begin
          mismatch(HANDOFF_VALUES, $sformatf("hand-off in cycle %0d: code %h offset %h, expected %h %h from bin %0d", c, handoff_code,
                             handoff_offset, expect_code, bin_offset(best_bin[final_slot]), best_bin[final_slot]));
        end else begin
          $display("  ok hand-off in cycle %0d from bin %0d: code %h offset %h", c, best_bin[final_slot], handoff_code, handoff_offset);
        end
      end

      // acquiring, and the offset of the bin the next cycles take
      expect_busy = (c <= end_busy);
      if (acq_busy !== expect_busy) begin
        mismatch(ACQUIRING, $sformatf("cycle %0d: acquiring %0d, expected %0d", c, acq_busy, expect_busy));
      end
      if (expect_busy) begin
        slot = (kind == RESTART && c > x) ? 1 : 0;
        from = c + 2 - slot_start[slot];
        bin = (from < 0) ? 0 : from / bin_cycles();
        if (bin > int'(bin_count) - 1) bin = int'(bin_count) - 1;
        if (acq_offset !== bin_offset(bin)) begin
          mismatch(OFFSET, $sformatf("cycle %0d: offset %h, expected %h of bin %0d", c, acq_offset, bin_offset(bin), bin));
        end
      end

      // periods completed
      if (c < slot_start[0]) begin
        expect_periods = held_periods;
      end else begin
        slot = (kind == RESTART && c >= slot_start[1]) ? 1 : 0;
        expect_periods = (c - slot_start[slot]) / 8192;
        if (expect_periods > limit[slot]) expect_periods = limit[slot];
      end
      if ((judge_held || c >= slot_start[0]) && periods !== 16'(expect_periods)) begin
        mismatch(PERIODS_COUNT, $sformatf("cycle %0d: PERIODS %0d, expected %0d", c, periods, expect_periods));
      end
    end

    held_phase = expect_phase;
    held_bin = expect_bin;
    held_peak = expect_peak;
    held_mean = expect_mean;
    held_periods = expect_periods;
    held_known = 1'b1;
    foreach (mismatches[k]) begin
      if (mismatches[k] > 0) held_known = 1'b0;
    end

    // grid of the bin that stopped the sweep
    if (by_decision) begin
      model_bin(final_slot, stop_bin[final_slot], expect_peak, phase, expect_mean, expect_done);
      for (int k = 0; k < int'(window_len); k++) begin
        phase = (int'(window_start) + k) % 1024;
        cell_value = phase[0] ? u_grid1.u_macro.mem[phase >> 1] : u_grid0.u_macro.mem[phase >> 1];
        if (cell_value !== 32'(model_grid[phase])) begin
          mismatch(GRID, $sformatf("grid cell %0d: %0d, expected %0d", phase, cell_value, model_grid[phase]));
        end
      end
    end
    text = "";
    foreach (mismatches[k]) begin
      if (mismatches[k] > 0) text = {text, $sformatf(" %s in %0d cycles,", CHECK_NAMES[k], mismatches[k])};
    end
    if (text == "") begin
      text = "ok";
    end else begin
      text = {"mismatches:", text.substr(0, text.len() - 2)};
    end
    $display("  ended in cycle %0d with result bin %0d, ACQ_DONE %0d, DETECTED %0d, PERIODS %0d: %s",
             end_busy, result_bin, acq_done, acq_detected, periods, text);
  endtask

  // the same five bins for every early end: stops at bin 4 with bin 3
  task automatic early_end_case(input string name, input int kind, input int place_bin, input int place);
    setup(200, 16, 5, 100, 32'h0020_0000, 32'h0018_0602, 1'b1);
    set_bin(0, 1, 6, 202, 1, 101);
    set_bin(0, 2, 8, 207, 1, 102);
    set_bin(0, 3, 10, 213, 1, 103);
    intend(0, 4, 3, 1'b1);
    fresh_bins(1);
    run_sweep(name, 3000, kind, place_bin, place);
  endtask

  // Bins weaker than the five above, so that a sweep that kept the earlier best would stop at its
  // bin 0. Stops at bin 2 with bin 1.
  task automatic fresh_bins(input int slot);
    set_bin(slot, 0, 4, 205, 1, 111);
    set_bin(slot, 1, 5, 210, 1, 112);
    intend(slot, 2, 1, 1'b1);
  endtask

  initial begin
    // load a random code for the partner
    for (int w = 0; w < 32; w++) begin
      code[w * 32 +: 32] = $urandom();
    end
    clear_slots();
    repeat (3) @(negedge clk);
    for (int w = 0; w < 32; w++) begin
      load_select = 1'b1;
      load_addr = 8'(PARTNER * 32 + w);
      load_data = code[w * 32 +: 32];
      @(negedge clk);
    end
    load_select = 1'b0;
    rst_n = 1'b1;
    enable = 1'b1;
    repeat (5000) @(negedge clk);

    // first cases
    setup(100, 32, 3, 64, 32'h0001_0000, 32'hffff_f000, 1'b1);
    set_bin(0, 1, 60, 117, 1, -1);
    intend(0, 2, 1, 1'b1);
    run_sweep("test 1: W a multiple of N, detected in bin 1, bin 2 stops the sweep", -1, NONE, 0, 0);

    setup(1010, 21, 3, 255, 32'h0001_0000, 32'hffff_f000, 1'b1);
    intend(0, 2, -1, 1'b0);
    invalid_from = cycle + 9000;
    invalid_to = cycle + 9300;
    run_sweep("test 2: W not a multiple of N, across the end of the code, nothing detected", -1, NONE, 0, 0);

    setup(500, 19, 1, 48, 32'h0001_0000, 32'hffff_f000, 1'b1);
    set_bin(0, 0, 60, 518, 1, -1);
    intend(0, 0, 0, 1'b1);
    run_sweep("test 3: one bin detected, peak at the last phase of a short last period", -1, NONE, 0, 0);

    // detected bins
    setup(300, 24, 6, 100, 32'h0100_0000, 32'h0018_0602, 1'b1);
    set_bin(0, 1, 4, 305, 1, 41);
    set_bin(0, 2, 6, 311, 1, 42);
    set_bin(0, 3, 8, 318, 1, 43);
    set_bin(0, 4, 5, 322, 1, 44);
    intend(0, 4, 3, 1'b1);
    run_sweep("test 4: PEAK rising over three detected bins, then falling", 5000, NONE, 0, 0);

    setup(200, 16, 4, 100, 32'h0200_0000, 32'h0018_0602, 1'b1);
    set_bin(0, 0, 5, 206, 1, 51);
    set_bin(0, 1, 5, 206, 1, 51);
    set_bin(0, 2, 8, 210, 1, 52);
    intend(0, 1, 0, 1'b1);
    run_sweep("test 5: the next bin ties the best detected PEAK", 100, NONE, 0, 0);

    setup(200, 16, 4, 100, 32'h0300_0000, 32'h0018_0602, 1'b1);
    set_bin(0, 1, 4, 203, 1, 61);
    set_bin(0, 2, 6, 209, 3, 62);
    set_bin(0, 3, 8, 212, 1, 63);
    intend(0, 2, 1, 1'b1);
    run_sweep("test 6: a bin with a larger PEAK but not detected after a detected bin", 7000, NONE, 0, 0);

    setup(200, 16, 4, 100, 32'h0400_0000, 32'h0018_0602, 1'b1);
    set_bin(0, 0, 5, 201, 3, 71);
    set_bin(0, 1, 6, 204, 3, 72);
    set_bin(0, 2, 4, 208, 1, 73);
    set_bin(0, 3, 7, 214, 3, 74);
    intend(0, 3, 2, 1'b1);
    run_sweep("test 7: bins not detected with larger PEAKs before and after the first detection", 8191, NONE, 0, 0);

    setup(1015, 20, 4, 100, 32'h0500_0000, 32'h0018_0602, 1'b1);
    set_bin(0, 2, 4, 1020, 1, 81);
    set_bin(0, 3, 6, 3, 1, 82);
    intend(0, 3, 3, 1'b1);
    run_sweep("test 8: the last bin is a new best, window across phase 1023", 8191, NONE, 0, 0);

    setup(600, 16, 1, 100, 32'h0600_0000, 32'h0018_0602, 1'b1);
    intend(0, 0, 0, 1'b0);
    run_sweep("test 9: one bin, not detected", 4000, NONE, 0, 0);

    setup(200, 16, 4, 100, 32'hffe7_f9f9, 32'h0018_0602, 1'b1);
    set_bin(0, 0, 4, 204, 1, 91);
    set_bin(0, 1, 5, 205, 1, 92);
    set_bin(0, 2, 7, 211, 1, 93);
    intend(0, 3, 2, 1'b1);
    run_sweep("test 10: offsets wrapping upwards through 2^32 between detected bins", 2000, NONE, 0, 0);

    setup(200, 16, 4, 100, 32'h0000_0007, 32'hffe7_f9fe, 1'b1);
    set_bin(0, 0, 4, 212, 1, 94);
    set_bin(0, 1, 6, 200, 1, 95);
    set_bin(0, 2, 5, 215, 1, 96);
    intend(0, 2, 1, 1'b1);
    run_sweep("test 11: offsets wrapping downwards through 0 between detected bins", 2000, NONE, 0, 0);

    setup(200, 16, 4, 100, 32'h0700_0000, 32'h0018_0602, 1'b0);
    set_bin(0, 1, 4, 207, 1, 97);
    set_bin(0, 2, 6, 209, 1, 98);
    intend(0, 3, 2, 1'b1);
    run_sweep("test 12: AUTO_HANDOFF = 0", 2000, NONE, 0, 0);

    // early ends after the first detection
    early_end_case("test 13: the five bins of the early-end cases, run whole", NONE, 0, 0);
    early_end_case("test 14: STOP within bin 2, after the first detected bin", STOP, 2, IN_BIN);
    setup(200, 16, 5, 100, 32'h0020_0000, 32'h0018_0602, 1'b1);
    fresh_bins(0);
    run_sweep("test 15: the sweep after that STOP starts with no bin detected", 3000, NONE, 0, 0);
    early_end_case("test 16: ENABLE = 0 within bin 3", DISABLE, 3, IN_BIN);
    early_end_case("test 17: ACQ_START within bin 2", RESTART, 2, IN_BIN);
    early_end_case("test 18: STOP in the cycle before a decision that lets the sweep go on", STOP, 3, BEFORE_DECISION);
    early_end_case("test 19: STOP in the cycle before the decision that stops the sweep", STOP, 4, BEFORE_DECISION);
    early_end_case("test 20: ENABLE = 0 in the cycle before the decision that stops the sweep", DISABLE, 4, BEFORE_DECISION);
    early_end_case("test 21: ACQ_START in the cycle before the decision that stops the sweep", RESTART, 4, BEFORE_DECISION);
    early_end_case("test 22: STOP in the cycle of a decision that lets the sweep go on", STOP, 2, AT_DECISION);
    early_end_case("test 23: ENABLE = 0 in the cycle of the first detected bin's decision", DISABLE, 1, AT_DECISION);
    early_end_case("test 24: ACQ_START in the cycle of a decision that lets the sweep go on", RESTART, 2, AT_DECISION);
    early_end_case("test 25: STOP in the cycle of the decision that stops the sweep", STOP, 4, AT_DECISION);
    early_end_case("test 26: ACQ_START in the cycle of the decision that stops the sweep", RESTART, 4, AT_DECISION);
    early_end_case("test 27: ENABLE = 0 in the cycle of the decision that stops the sweep", DISABLE, 4, AT_DECISION);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "orr_acq_tb failed");
    end
    $finish;
  end

endmodule
