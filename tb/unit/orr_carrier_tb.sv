// Carrier loop unit testbench
`timescale 1ns/1ps
module orr_carrier_tb;

  localparam int WORD_LATENCY = 23;
  localparam real PI = 3.14159265358979323846;
  localparam real SAMPLE_RATE = 163.68e6;

  // Time the closed loop as the top level does. A dump leaves tracking in the fourth cycle of the
  // next interval, and the baseband's second sample takes a new carrier word 7 cycles after the
  // word is registered, so a dump's word acts from cycle 34 of the next interval.
  localparam int TRACK_LATENCY = 4;
  localparam int FRONT_END_LATENCY = 7;
  localparam int BLOCK_CYCLES = 512;
  localparam int PERIOD_CYCLES = 8192;
  localparam int LOCK_COUNT = 48;
  localparam logic [23:0] TYPICAL_GAINS = 24'h07_AA8A;
  localparam int PULL_LIMIT = 128;
  localparam real AMPLITUDE = 20.0;
  localparam real HANDOFF_HZ = -1.5e6;

  // Scale the noise to the workload's SNR. A port sample of beat 8 in uniform noise of +-32 (variance 352)
  // mixes to a signal of 8 * 31/64 = 3.875 and a noise of sqrt(352 * (31/32)^2 / 2 + 1/12) = 12.86 in each
  // of I and Q, so the noise per sample is 3.317 times the bench's AMPLITUDE.
  localparam real NOISE_SIGMA = AMPLITUDE * $sqrt(352.0 * (31.0 / 32.0) ** 2 / 2.0 + 1.0 / 12.0) / 3.875;

  // noisy pull-in cases, 64 code periods to lock
  localparam int NOISY_CASES = 6;
  localparam real NOISY_RESIDUALS [NOISY_CASES] = '{0.0, 15000.0, -15000.0, 30000.0, -30000.0, -29950.0};
  localparam int NOISY_SEEDS [NOISY_CASES] = '{1, 2, 3, 4, 5, 6};
  localparam int NOISY_PULL_LIMIT = 1024;
  localparam int NOISY_LOCK_DUMPS = 33;
  localparam real NOISY_OFFSET_LIMIT = 20000.0;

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

  // stop a hung run, allowing the pull-in check's 300 closed loops, the noisy cases and the sweep's 984
  initial begin
    if ($test$plusargs("sweep")) begin
      #4_000_000_000;
    end else begin
      #700_000_000;
    end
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
  int          model_fll_error;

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
    model_fll_error = e_f;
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

  // received carrier of the closed loop
  bit          trace = 1'b0;
  logic        loop_running = 1'b0;
  logic        loop_lock = 1'b0;
  real         loop_step;
  real         loop_phase;
  real         loop_sum_i;
  real         loop_sum_q;
  real         loop_phase_sum;
  int          loop_position;
  int          loop_length;
  int          loop_symbol;
  int          loop_words [FRONT_END_LATENCY + 1];
  int          closed_count = 0;
  int          closed_i;
  int          closed_q;
  logic        closed_lock;
  int          closed_length;
  real         closed_mean;
  real         loop_noise = 0.0;
  int unsigned noise_state;
  int          lock_count_setting = LOCK_COUNT;
  real         loop_offset_error;
  int          loop_slips;

  function automatic int unsigned draw();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // two unit Gaussians from one Box-Muller step
  function automatic void gaussian_pair(output real first, output real second);
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln((real'(draw()) + 1.0) / 4294967296.0));
    angle = 2.0 * PI * real'(draw()) / 4294967296.0;
    first = radius * $cos(angle);
    second = radius * $sin(angle);
  endfunction

  // Integrate the prompt of each baseband cycle with the word of FRONT_END_LATENCY cycles before.
  // Sums close at every block start in pull-in and at the period start in lock, with no gap, and
  // the data symbol changes with the code period.
  always @(negedge clk) begin
    real step;
    real noise_i;
    real noise_q;
    if (loop_running) begin
      for (int stage = FRONT_END_LATENCY; stage > 0; stage--) begin
        loop_words[stage] = loop_words[stage - 1];
      end
      loop_words[0] = int'(freq_offset);

      // close the interval
      if (loop_position % BLOCK_CYCLES == 0 && loop_length > 0 && (!loop_lock || loop_position == 0)) begin
        closed_i = $rtoi(loop_sum_i);
        closed_q = $rtoi(loop_sum_q);
        closed_lock = loop_lock;
        closed_length = loop_length;
        closed_mean = loop_phase_sum / real'(2 * loop_length);
        closed_count++;
        loop_sum_i = 0.0;
        loop_sum_q = 0.0;
        loop_phase_sum = 0.0;
        loop_length = 0;
      end

      // take both samples
      step = loop_step - real'(loop_words[FRONT_END_LATENCY]) / 4294967296.0;
      for (int sample = 0; sample < 2; sample++) begin
        loop_sum_i += AMPLITUDE * loop_symbol * $cos(2.0 * PI * loop_phase);
        loop_sum_q += AMPLITUDE * loop_symbol * $sin(2.0 * PI * loop_phase);
        if (loop_noise > 0.0) begin
          gaussian_pair(noise_i, noise_q);
          loop_sum_i += loop_noise * noise_i;
          loop_sum_q += loop_noise * noise_q;
        end
        loop_phase_sum += loop_phase;
        loop_phase += step;
      end
      loop_length++;
      loop_position = (loop_position + 1) % PERIOD_CYCLES;
      if (loop_position == 0) begin
        loop_symbol = -loop_symbol;
      end
    end
  end

  // Hand off at first_cycles before a block start, dump as tracking does, and move to lock after
  // lock_count_setting pull-in dumps in a row with |e_p| < 2^12, giving up after pull_limit pull-in
  // dumps. The offset error after the first lock dump and the slips of all lock dumps are left in
  // loop_offset_error and loop_slips.
  task automatic closed_loop(input real residual_hz, input real start_phase, input int first_cycles,
                             input int pull_limit, input int lock_dumps,
                             output int pulled_at, output int lock_worst);
    int   handoff_word;
    int   handled;
    int   dump_i;
    int   dump_q;
    int   measured;
    int   run;
    int   pull_count;
    int   lock_count;
    int   dump_count;
    logic lock;
    real  mean;
    real  previous_mean;
    real  offset_hz;
    int   aliased;
    int   slipped;
    real  signal_offset;
    int   slips_before;

    // start from the detected bin
    handoff_word = $rtoi(HANDOFF_HZ / SAMPLE_RATE * 4294967296.0);
    do_handoff(32'(handoff_word));
    loop_step = real'(handoff_word) / 4294967296.0 + residual_hz / SAMPLE_RATE;
    signal_offset = real'(handoff_word) + residual_hz / SAMPLE_RATE * 4294967296.0;
    loop_offset_error = 0.0;
    loop_slips = 0;
    slips_before = 0;
    loop_phase = start_phase;
    loop_sum_i = 0.0;
    loop_sum_q = 0.0;
    loop_phase_sum = 0.0;
    loop_position = BLOCK_CYCLES - first_cycles;
    loop_length = 0;
    loop_symbol = 1;
    loop_lock = 1'b0;
    for (int stage = 0; stage <= FRONT_END_LATENCY; stage++) begin
      loop_words[stage] = handoff_word;
    end
    handled = closed_count;
    loop_running = 1'b1;

    pulled_at = -1;
    lock_worst = 0;
    run = 0;
    pull_count = 0;
    lock_count = 0;
    dump_count = 0;
    previous_mean = 0.0;
    forever begin
      wait (closed_count != handled);
      handled = closed_count;
      dump_i = closed_i;
      dump_q = closed_q;
      lock = closed_lock;
      mean = closed_mean;
      repeat (TRACK_LATENCY - 1) @(negedge clk);
      if (lock && lock_count == 0) slips_before = int'(slip_count);
      do_dump(dump_i, dump_q, lock, 1'b0, measured);
      if (lock && lock_count == 0) loop_offset_error = real'($signed(model_offset)) - signal_offset;

      // show the trajectory: half cycles between e_p and the true phase, aliasing of e_f
      if (trace) begin
        offset_hz = real'(int'(model_offset) - handoff_word) * SAMPLE_RATE / 4294967296.0;
        slipped = $rtoi($floor((mean * 65536.0 - real'(measured)) / 32768.0 + 0.5));
        aliased = (dump_count == 0) ? 0 :
                  $rtoi($floor(((mean - previous_mean) * 65536.0 - real'(model_fll_error)) / 32768.0 + 0.5));
        $display("trace %2d %s %5d cycles: e_p %6d (%0d half cycles off) e_f %6d (%0d aliased) w %9.1f Hz offset %9.1f Hz left %8.1f Hz",
                 dump_count, lock ? "lock" : "pull", closed_length, measured, slipped, model_fll_error, aliased,
                 real'($signed(model_w)) / 256.0 * SAMPLE_RATE / 4294967296.0 - HANDOFF_HZ,
                 offset_hz, residual_hz - offset_hz);
      end
      previous_mean = mean;
      dump_count++;

      // pull-in and lock as tracking judges them
      if (!lock) begin
        pull_count++;
        run = (measured < 4096 && measured > -4096) ? run + 1 : 0;
        if (run >= lock_count_setting) begin
          pulled_at = pull_count;
          loop_lock = 1'b1;
          track_state = 2'd3;
        end else if (pull_count >= pull_limit) begin
          break;
        end
      end else begin
        lock_count++;
        if (measured > lock_worst) lock_worst = measured;
        if (-measured > lock_worst) lock_worst = -measured;
        if (lock_count == lock_dumps) begin
          loop_slips = int'(slip_count) - slips_before;
          break;
        end
      end
    end
    loop_running = 1'b0;
    track_state = 2'd0;
  endtask

  // Pull in residuals from -50 to +50 kHz in steps of 2.5 kHz, from eight start phases over the
  // half cycle that the loop can tell apart and three hand-off points in the block. A case passes
  // as the closed loop checks do. +gains=<hex> measures other gains than the typical ones.
  task automatic sweep();
    logic [23:0] gains;
    int   firsts [3] = '{512, 400, 150};
    real  residual;
    int   pulled_at;
    int   lock_worst;
    int   passed;
    int   no_pull;
    int   lost;
    int   slowest;
    int   worst;
    bit   all_pass [41];
    int   low;
    int   high;

    gains = TYPICAL_GAINS;
    if ($value$plusargs("gains=%h", gains)) begin
      $display("sweep with CARR_GAINS %h", gains);
    end else begin
      $display("sweep with the typical CARR_GAINS %h", gains);
    end
    carr_gains = gains;
    $display("  residual  passed  no pull-in  lost lock  slowest pull-in  worst lock |e_p|");
    for (int step = 0; step < 41; step++) begin
      residual = -50000.0 + 2500.0 * step;
      passed = 0;
      no_pull = 0;
      lost = 0;
      slowest = 0;
      worst = 0;
      for (int phase_index = 0; phase_index < 8; phase_index++) begin
        foreach (firsts[first_index]) begin
          closed_loop(residual, phase_index / 16.0, firsts[first_index], PULL_LIMIT, 12, pulled_at, lock_worst);
          if (pulled_at < 0) begin
            no_pull++;
          end else if (lock_worst >= 8192) begin
            lost++;
          end else begin
            passed++;
            if (pulled_at > slowest) slowest = pulled_at;
            if (lock_worst > worst) worst = lock_worst;
          end
        end
      end
      all_pass[step] = (passed == 24);
      $display("  %5.1f kHz  %2d/24   %2d          %2d         %2d dumps         %5d",
               residual / 1000.0, passed, no_pull, lost, slowest, worst);
    end

    // widest range around zero in which every case passed
    low = 20;
    high = 20;
    while (low > 0 && all_pass[low - 1] && all_pass[low]) low--;
    while (high < 40 && all_pass[high + 1] && all_pass[high]) high++;
    if (!all_pass[20]) begin
      $display("sweep: no pull-in range");
    end else begin
      $display("sweep: every case pulled in and held lock from %0.1f to %0.1f kHz",
               (-50000.0 + 2500.0 * low) / 1000.0, (-50000.0 + 2500.0 * high) / 1000.0);
    end
    if (!all_pass[20] || low > 8 || high < 32) begin
      $display("FAIL sweep: the range does not cover -30 to +30 kHz");
      errors++;
    end
  endtask

  // Pull in every residual from low_hz to high_hz, step_hz apart, from four start phases over the
  // half cycle and three hand-off points in the block, at the typical gains. A case passes when
  // it locks within PULL_LIMIT pull-in dumps and holds every one of 8 lock dumps below 2^13.
  task automatic pull_in_check(input real low_hz, input real high_hz, input real step_hz);
    int   firsts [3] = '{512, 300, 64};
    real  residual;
    real  start_phase;
    int   pulled_at;
    int   lock_worst;
    int   locked;
    int   cases;
    int   slowest;
    int   worst;
    int   slowest_all;
    int   worst_all;
    real  slowest_at;
    real  worst_at;

    carr_gains = TYPICAL_GAINS;
    slip_limit = 16'd8192;
    $display("pull-in check with CARR_GAINS %h from %0.1f to %0.1f kHz", carr_gains, low_hz / 1000.0, high_hz / 1000.0);
    cases = 0;
    slowest_all = 0;
    worst_all = 0;
    slowest_at = 0.0;
    worst_at = 0.0;
    for (int step = 0; low_hz + step * step_hz <= high_hz + 1.0; step++) begin
      residual = low_hz + step * step_hz;
      locked = 0;
      slowest = 0;
      worst = 0;
      for (int phase_index = 0; phase_index < 4; phase_index++) begin
        start_phase = (phase_index + 0.5) / 8.0;
        foreach (firsts[first_index]) begin
          closed_loop(residual, start_phase, firsts[first_index], PULL_LIMIT, 8, pulled_at, lock_worst);
          cases++;
          if (pulled_at < 0) begin
            $display("FAIL pull-in check: %0.1f kHz from phase %0.4f, hand-off %0d cycles before a block, no lock within %0d dumps",
                     residual / 1000.0, start_phase, firsts[first_index], PULL_LIMIT);
            errors++;
          end else if (lock_worst >= 8192) begin
            $display("FAIL pull-in check: %0.1f kHz from phase %0.4f, hand-off %0d cycles before a block, lock |e_p| %0d",
                     residual / 1000.0, start_phase, firsts[first_index], lock_worst);
            errors++;
          end else begin
            locked++;
          end
          if (pulled_at > slowest) slowest = pulled_at;
          if (lock_worst > worst) worst = lock_worst;
        end
      end
      $display("  %5.1f kHz: %0d of 12 locked, slowest pull-in %2d dumps, worst lock |e_p| %4d",
               residual / 1000.0, locked, slowest, worst);
      if (slowest > slowest_all) begin
        slowest_all = slowest;
        slowest_at = residual;
      end
      if (worst > worst_all) begin
        worst_all = worst;
        worst_at = residual;
      end
    end
    $display("pull-in check: %0d cases, slowest pull-in %0d dumps (at %0.1f kHz), worst lock |e_p| %0d (at %0.1f kHz)",
             cases, slowest_all, slowest_at / 1000.0, worst_all, worst_at / 1000.0);
  endtask

  // Pull in at the workload's SNR. Each case's seed draws the start phase, the hand-off point and the
  // noise. +noisy_gains=<hex> and +noisy_lock_count=<n> replace the typical settings for these cases.
  task automatic noisy_pull_in();
    logic [23:0] gains;
    int   lock_setting;
    real  residual;
    int   seed;
    real  start_phase;
    int   first_cycles;
    int   pulled_at;
    int   lock_worst;
    real  error_hz;

    gains = TYPICAL_GAINS;
    lock_setting = LOCK_COUNT;
    void'($value$plusargs("noisy_gains=%h", gains));
    void'($value$plusargs("noisy_lock_count=%d", lock_setting));
    carr_gains = gains;
    slip_limit = 16'd8192;
    lock_count_setting = lock_setting;
    $display("noisy pull-in with CARR_GAINS %h, LOCK_COUNT %0d, noise %0.2f rms per sample on I and Q, amplitude %0.1f",
             carr_gains, lock_count_setting, NOISE_SIGMA, AMPLITUDE);
    foreach (NOISY_SEEDS[index]) begin
      residual = NOISY_RESIDUALS[index];
      seed = NOISY_SEEDS[index];

      // draw the case from its seed
      noise_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0193);
      void'(draw());
      start_phase = real'(draw()) / 4294967296.0;
      first_cycles = 1 + int'(draw() % BLOCK_CYCLES);

      loop_noise = NOISE_SIGMA;
      closed_loop(residual, start_phase, first_cycles, NOISY_PULL_LIMIT, NOISY_LOCK_DUMPS, pulled_at, lock_worst);
      loop_noise = 0.0;

      // judge the lock
      if (pulled_at < 0) begin
        $display("  %6.2f kHz, seed %0d (phase %0.3f, hand-off %0d cycles before a block): no lock within %0d pull-in dumps",
                 residual / 1000.0, seed, start_phase, first_cycles, NOISY_PULL_LIMIT);
        $display("FAIL noisy pull-in at %0.2f kHz, seed %0d: no lock", residual / 1000.0, seed);
        errors++;
        continue;
      end
      error_hz = loop_offset_error * SAMPLE_RATE / 4294967296.0;
      $display("  %6.2f kHz, seed %0d (phase %0.3f, hand-off %0d cycles before a block): lock after %0d pull-in dumps, offset error %0.0f (%0.1f Hz), %0d slips in %0d lock dumps, worst lock |e_p| %0d",
               residual / 1000.0, seed, start_phase, first_cycles, pulled_at, loop_offset_error, error_hz, loop_slips,
               NOISY_LOCK_DUMPS, lock_worst);
      if (loop_offset_error >= NOISY_OFFSET_LIMIT || loop_offset_error <= -NOISY_OFFSET_LIMIT) begin
        $display("FAIL noisy pull-in at %0.2f kHz, seed %0d: false lock, offset %0.1f Hz off the signal",
                 residual / 1000.0, seed, error_hz);
        errors++;
      end
      if (loop_slips != 0) begin
        $display("FAIL noisy pull-in at %0.2f kHz, seed %0d: %0d slips in lock", residual / 1000.0, seed, loop_slips);
        errors++;
      end
    end
    lock_count_setting = LOCK_COUNT;
  endtask

  initial begin
    int measured;
    int pulled_at;
    int lock_worst;
    int vector_i;
    int vector_q;
    int scale;

    trace = $test$plusargs("trace");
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
    carr_gains = TYPICAL_GAINS;
    $display("closed loop, typical gains");
    closed_loop(15000.0, 0.1, 512, PULL_LIMIT, 12, pulled_at, lock_worst);
    $display("residual 15 kHz: pulled in after %0d dumps, worst lock |e_p| %0d", pulled_at, lock_worst);
    if (pulled_at < 0 || lock_worst >= 8192) begin
      $display("FAIL closed loop at 15 kHz");
      errors++;
    end
    closed_loop(-30000.0, 0.3, 512, PULL_LIMIT, 12, pulled_at, lock_worst);
    $display("residual -30 kHz: pulled in after %0d dumps, worst lock |e_p| %0d", pulled_at, lock_worst);
    if (pulled_at < 0 || lock_worst >= 8192) begin
      $display("FAIL closed loop at -30 kHz");
      errors++;
    end
    closed_loop(30000.0, 0.2, 200, PULL_LIMIT, 12, pulled_at, lock_worst);
    $display("residual 30 kHz: pulled in after %0d dumps, worst lock |e_p| %0d", pulled_at, lock_worst);
    if (pulled_at < 0 || lock_worst >= 8192) begin
      $display("FAIL closed loop at 30 kHz");
      errors++;
    end
    closed_loop(39000.0, 0.0, 512, PULL_LIMIT, 12, pulled_at, lock_worst);
    $display("residual 39 kHz: pulled in after %0d dumps, worst lock |e_p| %0d", pulled_at, lock_worst);
    if (pulled_at < 0 || lock_worst >= 8192) begin
      $display("FAIL closed loop at 39 kHz");
      errors++;
    end

    // every residual that the sweep rule can leave, bins 60 kHz apart
    pull_in_check(-30000.0, 30000.0, 2500.0);

    // noisy pull-in at the workload's SNR
    noisy_pull_in();

    if ($test$plusargs("sweep")) begin
      sweep();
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
