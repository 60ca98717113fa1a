// Re-acquisition trials after a hand-off
`timescale 1ns/1ps
module resweep_trials_tb;
  import orr_model_pkg::*;
  import orr_receiver_pkg::*;

  localparam logic [31:0] NOMINAL = 32'h4000_0000;
  localparam int WATCH_PERIODS = 130;
  localparam longint TRUE_LIMIT = 20000;
  localparam longint FALSE_LIMIT = 65612;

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
  int record;
  int strong_shift;
  int strong_hold;
  real force_hz;
  int fade_cycles;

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

  // dumps that have left tracking and wait for their phase error
  typedef struct {
    string kind;
    int shift;
    longint size;
    real offset_hz;
    real period;
  } dump_note_t;

  // the larger prompt part of a dump, as 24 bits
  function automatic longint larger_part(input longint prompt_i, input longint prompt_q);
    longint x;
    longint y;
    x = wrap_signed(prompt_i, 24);
    y = wrap_signed(prompt_q, 24);
    if (x < 0) x = -x;
    if (y < 0) y = -y;
    return (x > y) ? x : y;
  endfunction

  // One hand-off, followed to its first automatic arming or the watch limit

  task automatic run_one(input int seed);
    longint handoff;
    longint first_period;
    longint due;
    longint limit;
    longint lock_cycle;
    longint held_cycle;
    longint arm_cycle;
    longint error_at_due;
    longint signal_offset;
    int state_at_due;
    int pull_limit;
    int longest_lock_dumps;
    int lock_dumps_run;
    longint judged_before;
    logic [31:0] bin_offset;
    string outcome;
    string verdict;
    smp_write_t write;
    dump_note_t notes [$];
    dump_note_t note;
    bit previous_lock;
    bit forced;
    longint fade_end;
    int full_at_due;
    int shift_at_due;
    int withheld;
    longint forced_word;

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

    // receiver settings, with ENABLE and AUTO_HANDOFF set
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
    write.data = 32'h0000_0151;
    model.writes.push_back(write);
    pull_limit = int'(lock_ctrl[15:8]);

    // hand-off at a random cycle of the third code period, at the signal's code phase
    handoff = 2 * CYCLES_PER_PERIOD + longint'(draw() % CYCLES_PER_PERIOD);
    for (int n = 0; n < CODE_CHIPS; n++) model.chips[n] = codes.chip(5, n);
    model.line_phase = int'(draw() % 1024);
    model.handoff_cycle = handoff;
    model.handoff_offset = bin_offset;
    model.handoff_phase = signal.delay_chips;

    // a lock that never holds arms at the period start after the PULL_LIMIT-th one from h + 1
    first_period = ((handoff + CYCLES_PER_PERIOD) / CYCLES_PER_PERIOD) * CYCLES_PER_PERIOD;
    due = first_period + longint'(pull_limit) * CYCLES_PER_PERIOD;
    limit = handoff + longint'(WATCH_PERIODS) * CYCLES_PER_PERIOD;

    lock_cycle = -1;
    held_cycle = -1;
    arm_cycle = -1;
    error_at_due = 0;
    state_at_due = -1;
    longest_lock_dumps = 0;
    lock_dumps_run = 0;
    judged_before = 0;
    previous_lock = 0;
    forced = 0;
    fade_end = -1;
    full_at_due = -1;
    shift_at_due = -1;
    withheld = 0;
    notes.delete();
    if (strong_shift != -2) model.strong_shift = strong_shift;
    model.strong_hold = strong_hold;
    while (model.cycle < limit) begin
      if (fade_end > model.cycle) signal.amplitude = 0;
      else signal.amplitude = amplitude;
      model.pairs.push_back(port_pair(model.cycle - 1));

      // the loop as it stands in the cycle before the due period start
      if (model.cycle == due - 1) begin
        error_at_due = signed32(model.offset) - signal_offset;
        state_at_due = model.state;
        full_at_due = model.full_lock;
        shift_at_due = model.dump_shift_reg;
      end

      // a dump leaving tracking in this cycle: its kind, shift and the loop's offset from the signal
      if (model.dumps.size() > 0 && model.dumps[0].leaves == model.cycle) begin
        if (model.dumps[0].kind != STATE_LOCK) note.kind = "P";
        else if (previous_lock) note.kind = "F";
        else note.kind = "L";
        previous_lock = (model.dumps[0].kind == STATE_LOCK);
        note.shift = dump_shift(model.dumps[0].sums[2], model.dumps[0].sums[3]);
        note.size = larger_part(model.dumps[0].sums[2], model.dumps[0].sums[3]);
        note.offset_hz = real'(signed32(model.offset) - signal_offset) * 163.68e6 / 4294967296.0;
        note.period = real'(model.cycle - handoff) / CYCLES_PER_PERIOD;
        notes.push_back(note);
      end

      // a period start at which release 1.6 arms and the full lock dump's shift withholds the arming
      if (model.cycle % CYCLES_PER_PERIOD == 0 && model.strong_before && model.pull_limit_before > 0 &&
          model.held_count < 16 && model.pull_count_before >= model.pull_limit_before &&
          (model.next_state == STATE_PULL_IN || model.next_state == STATE_LOCK)) withheld++;

      // forced trials: the loop set off the signal at the first lock, or the signal gone once lock has held
      if (!forced && model.state == STATE_LOCK) begin
        forced = 1;
        if (force_hz != 0.0) begin
          forced_word = signal_offset + longint'($rtoi(force_hz / 163.68e6 * 4294967296.0));
          model.integrator = forced_word <<< 8;
          model.next_offset = 32'(forced_word);
        end
      end
      if (fade_cycles > 0 && fade_end < 0 && model.held_cycles.size() > 0) fade_end = model.cycle + fade_cycles;
      model.step();
      if (model.pairs.size() > 64) begin
        void'(model.pairs.pop_front());
        model.pairs_first++;
      end

      // lock, hold and the longest run of lock dumps of one lock
      if (model.dumps_judged != judged_before) begin
        judged_before = model.dumps_judged;
        if (notes.size() > 0) begin
          if (record) $display("DUMP seed %0d period %0.3f kind %s shift %0d size %0d e_p %0d offset_hz %0.1f",
                               seed, notes[0].period, notes[0].kind, notes[0].shift, notes[0].size,
                               model.last_phase_error, notes[0].offset_hz);
          void'(notes.pop_front());
        end
        if (trace) $display("TRACE seed %0d period %0.2f state %0d e_p %0d held_count %0d pull_count %0d offset_error_hz %0.1f",
                            seed, real'(model.cycle - handoff) / CYCLES_PER_PERIOD, model.state, model.last_phase_error,
                            model.held_count, model.pull_count,
                            real'(signed32(model.next_offset) - signal_offset) * 163.68e6 / 4294967296.0);
        if (model.state == STATE_LOCK) begin
          lock_dumps_run++;
          if (lock_dumps_run > longest_lock_dumps) longest_lock_dumps = lock_dumps_run;
        end else begin
          lock_dumps_run = 0;
        end
      end
      if (lock_cycle < 0 && model.state == STATE_LOCK) lock_cycle = model.cycle;
      if (held_cycle < 0 && model.held_cycles.size() > 0) held_cycle = model.held_cycles[0];
      if (model.auto_armings.size() > 0) begin
        arm_cycle = model.auto_armings[0];
        break;
      end
    end

    // judge by the loop's offset from the signal where the arming is due
    if (state_at_due < 0) outcome = "none";
    else if (error_at_due > FALSE_LIMIT || error_at_due < -FALSE_LIMIT) outcome = "false";
    else if (state_at_due == STATE_LOCK && error_at_due <= TRUE_LIMIT && error_at_due >= -TRUE_LIMIT) outcome = "true";
    else outcome = "between";
    // a true lock without a full lock dump at the due start is a class of its own
    if (outcome == "true" && full_at_due == 0) outcome = "late";
    if (outcome == "false") verdict = (arm_cycle == due) ? "ok" : "miss";
    else if (outcome == "true") verdict = (arm_cycle < 0) ? "ok" : "miss";
    else verdict = "reported";
    if (record) begin
      foreach (notes[n]) $display("DUMP seed %0d period %0.3f kind %s shift %0d size %0d e_p none offset_hz %0.1f",
                                  seed, notes[n].period, notes[n].kind, notes[n].shift, notes[n].size,
                                  notes[n].offset_hz);
    end
    $display("RUN residual_hz %0.1f seed %0d outcome %s verdict %s error_hz %0.1f state %0d lock_cycles %0d held_cycles %0d arm_cycles %0d due_cycles %0d longest_lock_dumps %0d full_at_due %0d shift_at_due %0d withheld %0d end_error_hz %0.1f",
             residual_hz, seed, outcome, verdict,
             real'(error_at_due) * 163.68e6 / 4294967296.0, state_at_due,
             lock_cycle < 0 ? -1 : lock_cycle - handoff, held_cycle < 0 ? -1 : held_cycle - handoff,
             arm_cycle < 0 ? -1 : arm_cycle - handoff, due - handoff, longest_lock_dumps, full_at_due, shift_at_due,
             withheld, real'(signed32(model.offset) - signal_offset) * 163.68e6 / 4294967296.0);
  endtask

  initial begin
    if (!$value$plusargs("residual_hz=%f", residual_hz)) residual_hz = 0.0;
    if (!$value$plusargs("bin_hz=%f", bin_hz)) bin_hz = 19.9e6;
    if (!$value$plusargs("amplitude=%d", amplitude)) amplitude = 8;
    if (!$value$plusargs("noise=%d", noise)) noise = 32;
    if (!$value$plusargs("gains=%h", gains)) gains = 32'h0007_AA8A;
    if (!$value$plusargs("lock_ctrl=%h", lock_ctrl)) lock_ctrl = 32'h2000_4030;
    if (!$value$plusargs("code_gain=%d", code_gain)) code_gain = 2;
    if (!$value$plusargs("first_seed=%d", first_seed)) first_seed = 1;
    if (!$value$plusargs("seeds=%d", seed_count)) seed_count = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("record=%d", record)) record = 0;
    if (!$value$plusargs("strong_shift=%d", strong_shift)) strong_shift = -2;
    if (!$value$plusargs("force_hz=%f", force_hz)) force_hz = 0.0;
    if (!$value$plusargs("strong_hold=%d", strong_hold)) strong_hold = 0;
    if (!$value$plusargs("fade_cycles=%d", fade_cycles)) fade_cycles = 0;
    codes = new();
    source = new();
    for (int seed = first_seed; seed < first_seed + seed_count; seed++) run_one(seed);
    $finish(0);
  end
endmodule
