// Carrier loop lock after a hand-off
`timescale 1ns/1ps
module carrier_lock_tb;
  import orr_model_pkg::*;
  import orr_receiver_pkg::*;

  localparam logic [31:0] NOMINAL = 32'h4000_0000;
  localparam int LOCK_PERIODS_LIMIT = 64;
  localparam int LOCK_DUMPS_JUDGED = 100;
  localparam int RUN_PERIODS_LIMIT = 200;
  localparam longint FREQ_LIMIT = 20000;

  // settings of the workload run
  int amplitude;
  int noise;
  logic [31:0] gains;
  logic [31:0] lock_ctrl;
  int code_gain;
  real residual_hz;
  real bin_hz;
  int first_seed;
  int seed_count;
  int trace;

  code_book codes;
  beat_source source;
  signal_t signal;
  receiver_model model;

  // per-run draws from a fixed generator, so that each seed repeats
  int unsigned draw_state;

  function automatic int unsigned draw();
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 17);
    draw_state = draw_state ^ (draw_state << 5);
    return draw_state;
  endfunction

  function automatic logic [31:0] carrier_word(input real hertz);
    return 32'(longint'($floor(hertz / 163.68e6 * 4294967296.0 + 0.5)));
  endfunction

  function automatic longint signed32(input logic [31:0] value);
    return longint'($signed(value));
  endfunction

  // the pair on the port in a cycle, as the bench's source forms it
  function automatic logic [16:0] port_pair(longint cycle);
    int first;
    int second;
    first = source.sample(signal, codes, cycle, 0);
    second = source.sample(signal, codes, cycle, 1);
    if (noise > 0) begin
      first = first + int'(draw() % (2 * noise + 1)) - noise;
      second = second + int'(draw() % (2 * noise + 1)) - noise;
    end
    if (first > 127) first = 127;
    if (first < -127) first = -127;
    if (second > 127) second = 127;
    if (second < -127) second = -127;
    return {1'b1, 8'(second), 8'(first)};
  endfunction

  // One hand-off, followed to 100 judged lock dumps or the lock limit

  task automatic run_one(input int seed);
    longint handoff;
    longint limit;
    longint run_limit;
    longint lock_cycle;
    longint check_cycle;
    longint judged_before;
    longint freq_error;
    longint signal_offset;
    int lock_dumps_seen;
    int slips_at;
    int first_slip_dump;
    int losses;
    logic [31:0] bin_offset;
    bit checked;
    bit locked;
    string verdict;
    smp_write_t write;

    draw_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0193);
    if (draw_state == 0) draw_state = 1;
    void'(draw());
    codes.randomize_codes(seed);

    // signal at the residual from the hand-off bin, random carrier phase and code delay
    bin_offset = carrier_word(bin_hz);
    signal.enabled = 1;
    signal.amplitude = amplitude;
    signal.partner = 5;
    signal.delay_chips = int'(draw() % 1024);
    signal.carrier_word = NOMINAL + bin_offset + carrier_word(residual_hz);
    signal.phase_offset = draw();
    signal.data_pattern = 32'b0110;
    signal.pattern_length = 4;
    signal_offset = signed32(signal.carrier_word - NOMINAL);

    model = new(32, codes);
    model.pairs_first = -1;
    write.cycle = 0;
    write.address = REG_CARR_NOM;
    write.data = NOMINAL;
    model.writes.push_back(write);
    write.address = REG_DLL_GAIN;
    write.data = 32'(code_gain);
    model.writes.push_back(write);
    write.address = REG_CARR_GAINS;
    write.data = gains;
    model.writes.push_back(write);
    write.address = REG_LOCK_CTRL;
    write.data = lock_ctrl;
    model.writes.push_back(write);
    write.address = REG_RX_CTRL;
    write.data = 32'h0000_0051;
    model.writes.push_back(write);

    // hand-off at a random cycle of the third code period, at the signal's code phase
    handoff = 2 * CYCLES_PER_PERIOD + longint'(draw() % CYCLES_PER_PERIOD);
    for (int n = 0; n < CODE_CHIPS; n++) model.chips[n] = codes.chip(5, n);
    model.line_phase = int'(draw() % 1024);
    model.handoff_cycle = handoff;
    model.handoff_offset = bin_offset;
    model.handoff_phase = signal.delay_chips;

    limit = handoff + longint'(LOCK_PERIODS_LIMIT) * CYCLES_PER_PERIOD;
    run_limit = handoff + longint'(RUN_PERIODS_LIMIT) * CYCLES_PER_PERIOD;
    lock_cycle = -1;
    check_cycle = -1;
    checked = 0;
    locked = 0;
    freq_error = 0;
    lock_dumps_seen = 0;
    slips_at = 0;
    first_slip_dump = -1;
    losses = 0;
    judged_before = 0;
    while (1) begin
      model.pairs.push_back(port_pair(model.cycle - 1));
      model.step();
      if (model.pairs.size() > 64) begin
        void'(model.pairs.pop_front());
        model.pairs_first++;
      end

      // each judged dump, with its kind
      if (model.dumps_judged != judged_before) begin
        judged_before = model.dumps_judged;
        if (trace) $display("TRACE seed %0d cycle %0d dump %0d state %0d e_p %0d w_error_hz %0.1f offset_error_hz %0.1f slips %0d",
                            seed, model.cycle, model.dumps_judged, model.state, model.last_phase_error,
                            (real'(model.integrator) / 256.0 - real'(signal_offset)) * 163.68e6 / 4294967296.0,
                            real'(signed32(model.next_offset) - signal_offset) * 163.68e6 / 4294967296.0,
                            model.slips);
        if (locked && model.state == STATE_LOCK) begin
          lock_dumps_seen++;
          if (model.next_slip && first_slip_dump < 0) first_slip_dump = lock_dumps_seen;
        end
      end
      if (!locked && model.state == STATE_LOCK) begin
        locked = 1;
        lock_cycle = model.cycle;
        check_cycle = lock_cycle + CYCLES_PER_PERIOD + 100;
      end
      if (locked && !checked && model.cycle >= check_cycle) begin
        checked = 1;
        freq_error = signed32(model.offset) - signal_offset;
      end
      if (model.lock_losses > losses) losses = model.lock_losses;
      if (!locked && model.cycle >= limit) break;
      if (checked && lock_dumps_seen >= LOCK_DUMPS_JUDGED) break;

      // a lock lost for good ends the run too
      if (model.cycle >= run_limit) break;
    end
    slips_at = model.slips;

    // one line a run
    if (!locked) verdict = "nolock";
    else if (freq_error >= FREQ_LIMIT || freq_error <= -FREQ_LIMIT) verdict = "falselock";
    else if (slips_at > 0) verdict = "slips";
    else if (lock_dumps_seen < LOCK_DUMPS_JUDGED) verdict = "lost";
    else verdict = "ok";
    $display("RUN residual_hz %0.1f seed %0d lock_cycles %0d freq_error %0d slips %0d first_slip_dump %0d losses %0d verdict %s",
             residual_hz, seed, locked ? lock_cycle - handoff : -1, freq_error, slips_at, first_slip_dump,
             losses, verdict);
  endtask

  initial begin
    if (!$value$plusargs("residual_hz=%f", residual_hz)) residual_hz = 0.0;
    if (!$value$plusargs("bin_hz=%f", bin_hz)) bin_hz = 19.9e6;
    if (!$value$plusargs("amplitude=%d", amplitude)) amplitude = 8;
    if (!$value$plusargs("noise=%d", noise)) noise = 32;
    if (!$value$plusargs("gains=%h", gains)) gains = 32'h0007_ACAA;
    if (!$value$plusargs("lock_ctrl=%h", lock_ctrl)) lock_ctrl = 32'h2000_0010;
    if (!$value$plusargs("code_gain=%d", code_gain)) code_gain = 2;
    if (!$value$plusargs("first_seed=%d", first_seed)) first_seed = 1;
    if (!$value$plusargs("seeds=%d", seed_count)) seed_count = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    codes = new();
    source = new();
    for (int seed = first_seed; seed < first_seed + seed_count; seed++) run_one(seed);
    $finish(0);
  end
endmodule
