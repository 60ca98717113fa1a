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

  logic [1023:0] code;
  int          cycle = 0;
  int          errors = 0;
  int          true_phase = 0;
  int          signal_from = 0;
  int          signal_to = 0;
  int          invalid_from = 0;
  int          invalid_to = 0;

  always #6.1 clk = ~clk;

  // count cycles from the reset release like the epoch
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // make a repeatable noise value for a cycle and lane
  function automatic int noise(int c, int lane);
    int h;
    h = c * 1103515245 + lane * 747796405 + 12345;
    h = h ^ (h >>> 13);
    h = h * 1274126177;
    return ((h >>> 16) & 32'h3f) - 32;
  endfunction

  function automatic int chip_value(int index);
    return code[index & 1023] ? -1 : 1;
  endfunction

  // build the baseband of a cycle
  function automatic int sample(int c, int lane);
    int value;
    int chip;
    if (c >= invalid_from && c < invalid_to) begin
      return 0;
    end
    chip = chip_value(((c % 8192) >> 3) - true_phase);
    value = noise(c, lane);
    if (c >= signal_from && c < signal_to) begin
      value = value + ((lane == 0 || lane == 2) ? 60 * chip : 30 * chip);
    end
    return value;
  endfunction

  always_comb begin
    bb_valid = !(cycle >= invalid_from && cycle < invalid_to);
    bb_i0 = bb_valid ? 8'(sample(cycle, 0)) : 8'h5a;
    bb_q0 = bb_valid ? 8'(sample(cycle, 1)) : 8'ha5;
    bb_i1 = bb_valid ? 8'(sample(cycle, 2)) : 8'h33;
    bb_q1 = bb_valid ? 8'(sample(cycle, 3)) : 8'hcc;
  end

  // compute the grid value of a phase over the period starting at a cycle
  function automatic longint grid_value(int start_cycle, int phase);
    longint total;
    int sum_i;
    int sum_q;
    int chip;
    int scaled_i;
    int scaled_q;
    total = 0;
    for (int block = 0; block < 16; block++) begin
      sum_i = 0;
      sum_q = 0;
      for (int e = block * 512; e < block * 512 + 512; e++) begin
        chip = chip_value((e >> 3) - phase);
        sum_i += chip * (sample(start_cycle + e, 0) + sample(start_cycle + e, 2));
        sum_q += chip * (sample(start_cycle + e, 1) + sample(start_cycle + e, 3));
      end
      scaled_i = sum_i >>> 6;
      scaled_q = sum_q >>> 6;
      total += scaled_i * scaled_i + scaled_q * scaled_q;
    end
    return total;
  endfunction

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
    .clk_0    (clk),
    .select_0 (grid1_select),
    .write_0  (grid1_write),
    .wmask_0  (4'hf),
    .addr_0   (grid1_addr),
    .wdata_0  (grid1_wdata),
    .rdata_0  (grid1_rdata)
  );

  task automatic check(string what, longint got, longint expected);
    if (got !== expected) begin
      $display("FAIL %s: got %0d, expected %0d", what, got, expected);
      errors++;
    end else begin
      $display("  ok %s = %0d", what, got);
    end
  endtask

  // run one sweep and compare it with the model
  task automatic sweep(input int start, input int length, input int bin_total_count, input int ratio,
                       input int signal_bin, input int phase);
    int period_count;
    int start_cycle;
    int sweep_start;
    int done_cycle;
    int handoff_cycle;
    int bin_start;
    int best_bin;
    longint best_peak;
    int best_phase;
    longint best_mean;
    longint value;
    longint bin_peak;
    longint bin_total;
    int bin_phase;
    longint bin_mean;
    int found_bin;
    bit found;
    bit seen_handoff;
    logic [31:0] expected_code;
    logic [31:0] model_code;
    int p;
    logic [31:0] cell_value;

    period_count = (length + N - 1) / N;
    true_phase = phase;
    window_start = 10'(start);
    window_len = 11'(length);
    bin_count = 10'(bin_total_count);
    threshold = 8'(ratio);
    bin_first = 32'h0001_0000;
    bin_step = 32'hffff_f000;
    auto_handoff = 1'b1;

    // start part way into a period
    @(negedge clk);
    start_cycle = cycle;
    sweep_start = (start_cycle / 8192 + 1) * 8192;
    signal_from = (signal_bin < 0) ? 0 : sweep_start + signal_bin * period_count * 8192;
    signal_to = (signal_bin < 0) ? 0 : signal_from + period_count * 8192;
    acq_start = 1'b1;
    @(negedge clk);
    acq_start = 1'b0;
    $display("sweep of W=%0d from %0d over %0d bins, %0d periods a bin, starts at cycle %0d",
             length, start, bin_total_count, period_count, sweep_start);

    // wait for the result and note when it came
    seen_handoff = 1'b0;
    handoff_cycle = 0;
    while (!acq_done) begin
      @(posedge clk);
      if (handoff) begin
        seen_handoff = 1'b1;
        handoff_cycle = cycle;
        expected_code = handoff_code;
      end
      if (cycle > sweep_start + (bin_total_count * period_count + 1) * 8192) begin
        $display("FAIL no result");
        errors++;
        return;
      end
    end
    done_cycle = cycle;
    @(posedge clk);
    if (handoff && !seen_handoff) begin
      seen_handoff = 1'b1;
      handoff_cycle = cycle;
      expected_code = handoff_code;
    end

    // judge every bin with the model
    found = 1'b0;
    found_bin = 0;
    best_bin = 0;
    best_peak = -1;
    best_phase = 0;
    best_mean = 0;
    for (int bin = 0; bin < bin_total_count && !found; bin++) begin
      bin_peak = -1;
      bin_total = 0;
      bin_phase = 0;
      bin_start = sweep_start + bin * period_count * 8192;
      for (int j = 0; j < period_count; j++) begin
        for (int k = 0; k < N && j * N + k < length; k++) begin
          value = grid_value(bin_start + j * 8192, (start + j * N + k) % 1024);
          bin_total += value;
          if (value > bin_peak) begin
            bin_peak = value;
            bin_phase = (start + j * N + k) % 1024;
          end
        end
      end
      bin_mean = bin_total / length;
      $display("  model bin %0d: peak %0d at phase %0d, mean %0d", bin, bin_peak, bin_phase, bin_mean);
      if (16 * bin_peak >= ratio * bin_mean) begin
        found = 1'b1;
        found_bin = bin;
      end
      if (found || bin_peak > best_peak) begin
        best_peak = bin_peak;
        best_phase = bin_phase;
        best_mean = bin_mean;
        best_bin = bin;
      end
    end

    check("ACQ_DETECTED", acq_detected, found);
    check("BIN", result_bin, best_bin);
    check("PHASE", result_phase, best_phase);
    check("PEAK", peak, best_peak);
    check("MEAN", mean, best_mean);
    check("PERIODS", periods, (found ? found_bin + 1 : bin_total_count) * period_count);

    // see the result within one period of the last period used
    if (done_cycle < sweep_start + periods * 8192 || done_cycle > sweep_start + periods * 8192 + 400) begin
      $display("FAIL result at cycle %0d, %0d cycles after the last period used", done_cycle,
               done_cycle - sweep_start - periods * 8192);
      errors++;
    end else begin
      $display("  ok result %0d cycles after the end of period %0d", done_cycle - sweep_start - periods * 8192, periods);
    end

    // check the hand-off
    check("hand-off", seen_handoff, found);
    if (found) begin
      model_code = 32'(((handoff_cycle + 1) % 8192) * 524288 - best_phase * 4194304);
      check("hand-off code", expected_code, model_code);
      check("hand-off offset", handoff_offset, 32'(32'h0001_0000 + best_bin * 32'hffff_f000));
    end

    // compare the grid cells of the last bin with the model
    if (found || bin_total_count == 1) begin
      bin_start = sweep_start + best_bin * period_count * 8192;
      for (int j = 0; j < period_count; j++) begin
        for (int k = 0; k < N && j * N + k < length; k++) begin
          p = (start + j * N + k) % 1024;
          cell_value = p[0] ? u_grid1.u_macro.mem[p >> 1] : u_grid0.u_macro.mem[p >> 1];
          value = grid_value(bin_start + j * 8192, p);
          if (cell_value !== 32'(value)) begin
            $display("FAIL grid cell_value %0d: got %0d, expected %0d", p, cell_value, value);
            errors++;
          end
        end
      end
      $display("  grid cells of bin %0d compared", best_bin);
    end
  endtask

  initial begin
    // load a random code for the partner
    for (int w = 0; w < 32; w++) begin
      code[w * 32 +: 32] = $urandom();
    end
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

    // a window that N divides, signal in the second bin
    $display("test 1: W a multiple of N, detected in bin 1");
    sweep(100, 32, 3, 64, 1, 117);

    // a window that N does not divide, across the end of the code, noise alone
    $display("test 2: W not a multiple of N, nothing detected");
    invalid_from = cycle + 9000;
    invalid_to = cycle + 9300;
    sweep(1010, 21, 3, 255, -1, 0);

    // one bin with the signal at the window's last phase
    $display("test 3: one bin, peak at the last phase of a short last period");
    sweep(500, 19, 1, 48, 0, 518);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "orr_acq_tb failed");
    end
    $finish;
  end

endmodule
