// Carrier loop unit testbench
`timescale 1ns/1ps
module orr_carrier_tb;

  localparam int WORD_LATENCY = 23;
  localparam real PI = 3.14159265358979323846;
  localparam real SAMPLE_RATE = 163.68e6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] carr_nom = 32'h1000_0000;
  logic [1:0]  track_state = 2'd0;
  logic        dump_valid = 1'b0;
  logic        dump_lock = 1'b0;
  logic [23:0] prompt_i = '0;
  logic [23:0] prompt_q = '0;
  logic        handoff = 1'b0;
  logic [31:0] handoff_offset = '0;
  logic        acq_active = 1'b0;
  logic [31:0] acq_offset = '0;
  logic [23:0] carr_gains = '0;
  logic [15:0] slip_limit = 16'd4000;
  logic [31:0] carr_word;
  logic [31:0] freq_offset;
  logic [15:0] pll_err;
  logic        err_valid;
  logic        slip;
  logic [15:0] slip_count;

  int errors = 0;
  int worst_angle = 0;

  orr_carrier dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .slip          (slip),
    .slip_count    (slip_count)
  );

  always #6.1 clk = ~clk;

  initial begin
    #50_000_000;
    $display("FAIL watchdog");
    $fatal(1);
  end

  function automatic int wrap15(input int value);
    int folded;
    folded = value & 32'h7FFF;
    return (folded >= 16384) ? folded - 32768 : folded;
  endfunction

  // exact e_p of a vector in 2^-16 cycles, modulo half a cycle
  function automatic real exact_error(input int i_value, input int q_value);
    real angle;
    angle = $atan2(real'(q_value), real'(i_value)) / (2.0 * PI) * 65536.0;
    while (angle >= 16384.0) angle -= 32768.0;
    while (angle < -16384.0) angle += 32768.0;
    return angle;
  endfunction

  // loop state of the model
  logic [39:0] model_w;
  logic [39:0] model_sum;
  logic [31:0] model_offset;
  int          model_previous;
  logic        model_have_previous;
  logic        model_previous_lock;
  int          model_slips;

  task automatic do_handoff(input logic [31:0] offset);
    @(negedge clk);
    handoff = 1'b1;
    handoff_offset = offset;
    track_state = 2'd2;
    @(negedge clk);
    handoff = 1'b0;
    model_w = {offset, 8'h00};
    model_offset = offset;
    model_have_previous = 1'b0;
    model_slips = 0;
  endtask

  // Send one dump, check the error, slip, filter and word timing against the model.
  task automatic do_dump(input int i_value, input int q_value, input logic lock, input bit check_angle,
                         output int measured);
    int   wait_cycles;
    int   e_p;
    int   e_f;
    int   magnitude;
    int   g1;
    int   g2;
    int   gf;
    real  exact;
    @(negedge clk);
    prompt_i = 24'(i_value);
    prompt_q = 24'(q_value);
    dump_lock = lock;
    dump_valid = 1'b1;
    @(negedge clk);
    dump_valid = 1'b0;
    prompt_i = 24'($urandom);
    prompt_q = 24'($urandom);
    wait_cycles = 1;
    while (!err_valid) begin
      @(negedge clk);
      wait_cycles++;
    end
    e_p = int'($signed(pll_err));
    measured = e_p;
    if (check_angle) begin
      exact = exact_error(i_value, q_value);
      if (wrap15($rtoi(real'(e_p) - exact + 32768.5) - 32768) > 8 ||
          wrap15($rtoi(real'(e_p) - exact + 32768.5) - 32768) < -8) begin
        $display("FAIL angle of (%0d, %0d): e_p %0d, exact %f", i_value, q_value, e_p, exact);
        errors++;
      end
    end
    if (e_p < -16384 || e_p >= 16384) begin
      $display("FAIL e_p %0d out of range", e_p);
      errors++;
    end

    // filter model
    if (!model_have_previous || model_previous_lock != lock) begin
      e_f = 0;
    end else begin
      e_f = wrap15(e_p - model_previous);
    end
    g1 = lock ? int'(carr_gains[15:12]) : int'(carr_gains[3:0]);
    g2 = lock ? int'(carr_gains[19:16]) : int'(carr_gains[7:4]);
    gf = lock ? int'(carr_gains[23:20]) : int'(carr_gains[11:8]);
    model_w = model_w + (40'(e_f) << gf) + (40'(e_p) << g2);
    model_sum = model_w + (40'(e_p) << g1);
    model_offset = model_sum[39:8];
    model_previous = e_p;
    model_have_previous = 1'b1;
    model_previous_lock = lock;

    // slip in lock only
    magnitude = (e_p < 0) ? -e_p : e_p;
    if (slip !== (lock && magnitude > int'(slip_limit))) begin
      $display("FAIL slip %b for e_p %0d lock %b", slip, e_p, lock);
      errors++;
    end
    if (lock && magnitude > int'(slip_limit)) begin
      model_slips++;
    end

    // the word changes exactly WORD_LATENCY cycles after dump_valid
    while (wait_cycles < WORD_LATENCY) begin
      if (track_state != 2'd0 && !acq_active && carr_word === carr_nom + model_offset &&
          model_offset !== freq_offset) begin
        $display("FAIL carrier word changed early");
        errors++;
      end
      @(negedge clk);
      wait_cycles++;
    end
    if (track_state != 2'd0 && !acq_active) begin
      if (carr_word !== carr_nom + model_offset || freq_offset !== model_offset) begin
        $display("FAIL carrier word %h offset %h, expected %h %h", carr_word, freq_offset,
                 carr_nom + model_offset, model_offset);
        errors++;
      end
    end
    if (slip_count !== 16'(model_slips)) begin
      $display("FAIL slip count %0d, expected %0d", slip_count, model_slips);
      errors++;
    end
  endtask

  // closed loop: a carrier with a residual frequency, prompt sums taken every dump period
  task automatic closed_loop(input real residual_hz, input real start_phase, input int pull_dumps,
                             input int lock_dumps, output int pulled_at, output int lock_worst);
    real  signal_phase;
    real  nco_phase;
    real  signal_step;
    real  sum_i;
    real  sum_q;
    real  amplitude;
    int   measured;
    int   run;
    int   data;
    int   cycle;
    int   length;
    logic lock;
    amplitude = 20.0;
    signal_step = residual_hz / SAMPLE_RATE;
    signal_phase = start_phase;
    nco_phase = 0.0;
    cycle = 0;
    run = 0;
    pulled_at = -1;
    lock_worst = 0;
    do_handoff(32'd0);
    for (int dump = 0; dump < pull_dumps + lock_dumps; dump++) begin
      lock = (dump >= pull_dumps);
      length = lock ? 8192 : 512;
      if (dump == pull_dumps) begin
        track_state = 2'd3;
      end
      sum_i = 0.0;
      sum_q = 0.0;
      data = ((cycle / 8192) % 2 == 0) ? 1 : -1;
      for (int step = 0; step < length; step++) begin
        for (int sample = 0; sample < 2; sample++) begin
          sum_i += amplitude * data * $cos(2.0 * PI * (signal_phase - nco_phase));
          sum_q += amplitude * data * $sin(2.0 * PI * (signal_phase - nco_phase));
          signal_phase += signal_step;
          nco_phase += real'(int'(freq_offset)) / 4294967296.0;
        end
        cycle++;
        if (step < length - 2) begin
          @(negedge clk);
        end
      end
      do_dump($rtoi(sum_i), $rtoi(sum_q), lock, 1'b0, measured);
      cycle += WORD_LATENCY + 1;
      for (int late = 0; late < WORD_LATENCY + 1; late++) begin
        signal_phase += 2.0 * signal_step;
      end
      if (!lock) begin
        run = ((measured < 4096 && measured > -4096) ? run + 1 : 0);
        if (run == 16 && pulled_at < 0) begin
          pulled_at = dump + 1;
        end
      end else if (dump > pull_dumps) begin
        if (measured > lock_worst) lock_worst = measured;
        if (-measured > lock_worst) lock_worst = -measured;
      end
    end
    track_state = 2'd0;
  endtask

  initial begin
    int measured;
    int pulled_at;
    int lock_worst;
    int vector_i;
    int vector_q;
    int scale;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // idle and acquisition words
    $display("checking the word selection");
    if (carr_word !== carr_nom || freq_offset !== 32'd0) begin
      $display("FAIL idle word %h", carr_word);
      errors++;
    end
    acq_active = 1'b1;
    track_state = 2'd1;
    acq_offset = 32'hFFF0_0000;
    @(negedge clk);
    if (carr_word !== carr_nom + acq_offset || freq_offset !== acq_offset) begin
      $display("FAIL acquisition word %h", carr_word);
      errors++;
    end
    acq_active = 1'b0;

    // angles of random and corner vectors, with random gains and dump kinds
    $display("checking angles, errors, filter, slips and word timing");
    do_handoff(32'h0001_2345);
    for (int trial = 0; trial < 400; trial++) begin
      scale = $urandom_range(0, 23);
      vector_i = int'($urandom) >>> (8 + scale);
      vector_q = int'($urandom) >>> (8 + scale);
      if (trial == 0) begin vector_i = -8388608; vector_q = 0; end
      if (trial == 1) begin vector_i = 0; vector_q = -8388608; end
      if (trial == 2) begin vector_i = 8388607; vector_q = 8388607; end
      if (trial == 3) begin vector_i = -1; vector_q = 1; end
      if (trial == 4) begin vector_i = 0; vector_q = 1; end
      if (vector_i == 0 && vector_q == 0) vector_i = 5;
      carr_gains = 24'($urandom);
      slip_limit = 16'($urandom_range(0, 16384));
      track_state = 2'($urandom_range(2, 3));
      do_dump(vector_i, vector_q, 1'($urandom_range(0, 3) == 0), 1'b1, measured);
      if (trial % 100 == 99) begin
        do_handoff($urandom);
        if (slip_count !== 16'd0) begin
          $display("FAIL slip count not cleared at hand-off");
          errors++;
        end
      end
    end

    // closed loop with the typical gains
    slip_limit = 16'd8192;
    carr_gains = {4'd0, 4'd7, 4'd10, 4'd10, 4'd10, 4'd12};
    $display("closed loop, typical gains");
    closed_loop(15000.0, 0.1, 48, 12, pulled_at, lock_worst);
    $display("residual 15 kHz: pulled in after %0d dumps, worst lock |e_p| %0d", pulled_at, lock_worst);
    if (pulled_at < 0 || lock_worst >= 8192) begin
      $display("FAIL closed loop at 15 kHz");
      errors++;
    end
    closed_loop(-30000.0, 0.3, 48, 12, pulled_at, lock_worst);
    $display("residual -30 kHz: pulled in after %0d dumps, worst lock |e_p| %0d", pulled_at, lock_worst);
    if (pulled_at < 0 || lock_worst >= 8192) begin
      $display("FAIL closed loop at -30 kHz");
      errors++;
    end
    closed_loop(39000.0, 0.0, 48, 12, pulled_at, lock_worst);
    $display("residual 39 kHz: pulled in after %0d dumps, worst lock |e_p| %0d", pulled_at, lock_worst);
    if (pulled_at < 0 || lock_worst >= 8192) begin
      $display("FAIL closed loop at 39 kHz");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS orr_carrier");
      $finish;
    end else begin
      $display("FAIL orr_carrier, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
