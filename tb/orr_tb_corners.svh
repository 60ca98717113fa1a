  // Cases run after another run's own

  // Bring the design up again within a run
  // These cases follow another run's cases in the same process, so the
  // bench's logs and register model are cleared as each domain's reset
  // clears them, before the resets, so that the model starts afresh.
  task automatic bring_up_again();
    area_e areas [4] = '{AREA_SMP, AREA_REF, AREA_PAY, AREA_APB};
    foreach (areas[a]) reset_outcome(areas[a]);
    bring_up();
    fifo_settle_ns = $realtime;
  endtask

  // Commands in the hand-off cycle

  localparam int HANDOFF_PARTNER = 3;

  // Find a one-bin sweep whose hand-off cycle h a write can reach. W is tried from a drawn value on, and the sweep
  // start moves to the next period when no W in 32 to 63 fits.
  task automatic plan_handoff(input int drawn, output int length, output longint sweep_start, output longint handoff);
    int periods;
    int last;
    @(posedge clk_smp);
    #1;
    sweep_start = start_after(smp_cycle + 2500, 1);
    for (int start = 0; start < 4; start++) begin
      for (int i = 0; i < 32; i++) begin
        length = 32 + (drawn - 32 + i) % 32;
        periods = periods_per_bin(length, correlators);
        last = length - (periods - 1) * correlators;
        handoff = sweep_start + longint'(periods) * CYCLES_PER_PERIOD + 2 * last + 61;
        if (setup_edge_for(handoff) > 0.0) return;
      end
      sweep_start += CYCLES_PER_PERIOD;
    end
    length = -1;
  endtask

  task automatic read_held(input string where, output logic [31:0] status, output logic [31:0] code,
                           output logic [31:0] prompt_i, output logic [31:0] frequency);
    read_ok(REG_RX_STATUS, status);
    read_ok(REG_TRACK_CODE, code);
    read_ok(REG_PROMPT_I, prompt_i);
    read_ok(REG_TRACK_FREQ, frequency);
    $display("[%0t] %s: RX_STATUS %08h TRACK_CODE %08h PROMPT_I %0d TRACK_FREQ %08h", $realtime, where, status, code,
             signed32(prompt_i), frequency);
  endtask

  // way 0 is STOP, 1 is ENABLE = 0 and 2 is ACQ_START, each pulsing (or ENABLE first 0) in cycle h
  task automatic handoff_case(input int way);
    string where;
    logic [31:0] status;
    logic [31:0] code;
    logic [31:0] prompt_i;
    logic [31:0] frequency;
    logic [31:0] code_before;
    logic [31:0] prompt_before;
    logic [31:0] result;
    logic [31:0] peak;
    logic [31:0] mean;
    logic [31:0] info;
    longint sweep_start;
    longint handoff;
    longint decision;
    longint period_start;
    int length;
    int start;
    int periods;
    int last;
    int errors_before;
    bit placed;

    where = (way == 0) ? "STOP in cycle h" : (way == 1) ? "ENABLE = 0 in cycle h" : "ACQ_START in cycle h";
    errors_before = errors;
    write_ok(REG_RX_CMD, CMD_STOP);
    read_held({where, ", before"}, status, code_before, prompt_before, frequency);

    // sweep and beat
    plan_handoff($urandom_range(32, 63), length, sweep_start, handoff);
    check(length > 0, $sformatf("%s: no hand-off cycle within reach of a write", where));
    if (length < 0) return;
    periods = periods_per_bin(length, correlators);
    start = $urandom_range(0, CODE_CHIPS - 1);
    set_beat(100, 0, beat_centre);
    signal.partner = HANDOFF_PARTNER;
    signal.delay_chips = (start + $urandom_range(0, length - 1)) % CODE_CHIPS;
    configure_sweep(HANDOFF_PARTNER, start, length, 1, beat_centre, 32'h0, 200, 1);
    $display("[%0t] %s: W %0d, P %0d, window from %0d, signal at phase %0d, sweep from cycle %0d, h = %0d", $realtime,
             where, length, periods, start, signal.delay_chips, sweep_start, handoff);

    // arm in the period before the planned start
    if (smp_cycle < sweep_start - 7000) wait_cycle(sweep_start - 7000);
    write_ok(REG_RX_CMD, CMD_ACQ_START);
    check(start_after(apb.strobe_cycle + 1, 1) == sweep_start && (apb.strobe_cycle + 2) % CYCLES_PER_PERIOD != 0,
          $sformatf("%s: ACQ_START pulsed in cycle %0d, the sweep was planned from %0d", where, apb.strobe_cycle + 1,
                    sweep_start));

    // the command, its pulse in cycle h
    case (way)
      0: write_at(REG_RX_CMD, CMD_STOP, handoff, placed);
      1: write_at(REG_RX_CTRL, (32'(HANDOFF_PARTNER) << 4) | 32'h300, handoff, placed);
      default: write_at(REG_RX_CMD, CMD_ACQ_START, handoff, placed);
    endcase
    if (way == 2) begin
      signal.enabled = 0;
      noise = 32;
    end

    // the decision itself took effect, detected
    read_ok(REG_ACQ_RESULT, result);
    read_ok(REG_ACQ_PEAK, peak);
    read_ok(REG_ACQ_MEAN, mean);
    read_ok(REG_ACQ_INFO, info);
    check(result[25:0] == {10'h0, 6'h0, 10'(signal.delay_chips)} && 16 * longint'(peak) >= 200 * longint'(mean),
          $sformatf("%s: ACQ_RESULT %08h PEAK %0d MEAN %0d, expected bin 0 detected at phase %0d", where, result, peak,
                    mean, signal.delay_chips));
    read_held({where, ", right after"}, status, code, prompt_i, frequency);
    if (way < 2) begin
      check(result == {1'b1, 5'h0, 10'h0, 6'h0, 10'(signal.delay_chips)} && info[31:16] == 16'(periods),
            $sformatf("%s: ACQ_RESULT %08h PERIODS %0d, expected bin 0 detected at phase %0d after %0d periods", where,
                      result, info[31:16], signal.delay_chips, periods));
      check(status[1:0] == 2'd0, $sformatf("%s: STATE %0d, expected idle from cycle %0d", where, status[1:0], handoff + 1));
      check(frequency == 32'h0, $sformatf("%s: TRACK_FREQ %08h in idle", where, frequency));
    end else begin
      check(info[31:16] == 16'(periods) && result[31] == 1'b0,
            $sformatf("%s: ACQ_RESULT %08h PERIODS %0d, expected the decision after %0d periods and DETECTED cleared",
                      where, result, info[31:16], periods));
      check(status[3:0] == 4'b0001, $sformatf("%s: RX_STATUS %08h, expected acquiring with ACQ_DONE and DETECTED clear",
                                              where, status));
    end
    check(code == code_before, $sformatf("%s: TRACK_CODE %08h, held at %08h before the sweep", where, code, code_before));

    // a code period on, past the dump that a hand-off would have made
    wait_cycle(handoff + CYCLES_PER_PERIOD + 600);
    read_held({where, ", a period later"}, status, code, prompt_i, frequency);
    check(status[1:0] == ((way == 2) ? 2'd1 : 2'd0),
          $sformatf("%s: STATE %0d a period after cycle h, expected %0d", where, status[1:0], (way == 2) ? 1 : 0));
    check(code == code_before, $sformatf("%s: TRACK_CODE %08h a period after cycle h, held at %08h", where, code, code_before));
    check(prompt_i == prompt_before, $sformatf("%s: PROMPT_I %0d a period after cycle h, was %0d", where,
                                               signed32(prompt_i), signed32(prompt_before)));

    // the new sweep sees noise alone and ends idle
    if (way == 2) begin
      period_start = start_after(handoff, 1);
      last = length - (periods - 1) * correlators;
      decision = period_start + longint'(periods) * CYCLES_PER_PERIOD + 2 * last + 60;
      wait_cycle(decision + 300);
      read_ok(REG_ACQ_RESULT, result);
      read_held({where, ", after the new sweep"}, status, code, prompt_i, frequency);
      check(status == 32'h14, $sformatf("%s: RX_STATUS %08h after a sweep over noise, expected 00000014", where, status));
      check(!result[31], $sformatf("%s: ACQ_RESULT %08h after a sweep over noise", where, result));
      check(code == code_before && prompt_i == prompt_before,
            $sformatf("%s: TRACK_CODE %08h PROMPT_I %0d after the new sweep, held at %08h and %0d", where, code,
                      signed32(prompt_i), code_before, signed32(prompt_before)));
    end
    $display("[%0t] CASE %s: %s", $realtime, where, errors == errors_before ? "pass" : "FAIL");
  endtask

  task automatic run_handoff_commands();
    bring_up_again();
    exact_timing = 1;
    source_mode = 0;
    valid_mode = 0;
    load_codes(HANDOFF_PARTNER, HANDOFF_PARTNER);
    write_ok(REG_CARR_NOM, BEAT_NOMINAL);
    write_ok(REG_DLL_GAIN, 32'd2);
    write_ok(REG_CARR_GAINS, 32'h0007_ACAA);
    write_ok(REG_LOCK_CTRL, 32'h2000_0010);
    beat_centre = carrier_word(5.1e6);
    for (int way = 0; way < 3; way++) handoff_case(way);
  endtask

  // Code writes in the first clk_apb cycle after rst_apb_n

  // a reset pulse of 40 to 80 ns whose rise keeps clear of clk_apb edges
  task automatic apb_reset_pulse(output real rise_ns);
    real length_ns;
    length_ns = real'($urandom_range(40, 80));
    while (rise_near(AREA_APB, $realtime + length_ns, 3.0)) length_ns = (length_ns >= 80.0) ? 40.0 : length_ns + 1.0;
    rise_ns = $realtime + length_ns;
    pulse_reset(AREA_APB, length_ns);
  endtask

  task automatic code_write_first(input string where, input int word, input logic [31:0] data, input real rise_ns,
                                  output bit error);
    int cycles;
    int rises;
    logic [31:0] unused;
    access(1, CODE_WINDOW + 12'(4 * word), data, unused, error, cycles);
    rises = rises_between(AREA_APB, rise_ns, apb.setup_ns);
    $display("[%0t] %s: write of word %0d, setup after clk_apb edge %0d, %0d cycles, PSLVERR %0d", $realtime, where, word,
             rises, cycles, error);
    check(cycles <= 2 + LEVEL_WAIT_CYCLES, $sformatf("%s: write of code word %0d ended in cycle %0d, beyond %0d", where,
                                                      word, cycles, 2 + LEVEL_WAIT_CYCLES));
  endtask

  task automatic run_partner_after_reset();
    logic [31:0] status;
    logic [31:0] data;
    real rise_ns;
    int partner;
    int other;
    int words [2];
    bit error;
    string where;
    int errors_before;

    bring_up_again();
    load_codes(0, 7);
    for (int trial = 0; trial < 8; trial++) begin
      errors_before = errors;
      partner = $urandom_range(0, 7);
      other = (partner + $urandom_range(1, 7)) % 8;
      where = $sformatf("trial %0d, partner %0d", trial, partner);
      wait_bridges_open(BRIDGE_REOPEN_CYCLES);
      write_ok(REG_RX_CTRL, 32'h1 | (32'(partner) << 4));

      // wait until STATUS shows the partner locked
      status = 32'h0;
      for (int i = 0; i < 20 && status[11:8] != {3'(partner), 1'b1}; i++) read_ok(REG_STATUS, status);
      check(status[11:8] == {3'(partner), 1'b1}, $sformatf("%s: STATUS %08h, expected partner %0d locked", where, status,
                                                           partner));

      // two words of the partner in use, queued from the first cycle after the release
      words[0] = 32 * partner + $urandom_range(0, 31);
      words[1] = 32 * partner + (words[0] + $urandom_range(1, 31)) % 32;
      apb_reset_pulse(rise_ns);
      foreach (words[i]) begin
        code_write_first(where, words[i], ~codes.words[words[i]], rise_ns, error);
        if (i == 0) check(rises_between(AREA_APB, rise_ns, apb.setup_ns) == 8,
                          $sformatf("%s: first write set up after clk_apb edge %0d, not 8", where,
                                    rises_between(AREA_APB, rise_ns, apb.setup_ns)));
        check(error, $sformatf("%s: write to word %0d of the partner in use ended without PSLVERR", where, words[i]));
      end
      foreach (words[i]) begin
        read_ok(CODE_WINDOW + 12'(4 * words[i]), data);
        check(data == codes.words[words[i]], $sformatf("%s: code word %0d reads %08h after a refused write, was %08h", where,
                                                       words[i], data, codes.words[words[i]]));
      end

      // a word of another partner, placed the same way, is taken
      words[0] = 32 * other + $urandom_range(0, 31);
      apb_reset_pulse(rise_ns);
      code_write_first(where, words[0], codes.words[words[0]] ^ 32'hA5A5_0F0F, rise_ns, error);
      check(rises_between(AREA_APB, rise_ns, apb.setup_ns) == 8,
            $sformatf("%s: write set up after clk_apb edge %0d, not 8", where, rises_between(AREA_APB, rise_ns, apb.setup_ns)));
      check(!error, $sformatf("%s: write to word %0d of partner %0d, not in use, ended with PSLVERR", where, words[0], other));
      if (!error) codes.words[words[0]] ^= 32'hA5A5_0F0F;
      read_ok(CODE_WINDOW + 12'(4 * words[0]), data);
      check(data == codes.words[words[0]], $sformatf("%s: code word %0d reads %08h, expected %08h", where, words[0], data,
                                                     codes.words[words[0]]));
      $display("[%0t] CASE %s, other partner %0d: %s", $realtime, where, other, errors == errors_before ? "pass" : "FAIL");
    end
  endtask

  // Sweeps over no signal

  task automatic run_empty_sweep();
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] peak;
    logic [31:0] mean;
    logic [31:0] info;
    logic [31:0] code_before;
    logic [31:0] code;
    logic [31:0] frequency;
    longint sweep_start;
    longint decision;
    int thresholds [3] = '{255, 96, 170};
    int periods;
    int last;
    int start;
    string where;
    int errors_before;

    bring_up_again();
    source_mode = 0;
    valid_mode = 1;
    load_codes(HANDOFF_PARTNER, HANDOFF_PARTNER);
    write_ok(REG_CARR_NOM, 32'h4000_0000);
    periods = periods_per_bin(64, correlators);
    last = 64 - (periods - 1) * correlators;
    read_ok(REG_TRACK_CODE, code_before);
    foreach (thresholds[t]) begin
      errors_before = errors;
      where = $sformatf("R = %0d", thresholds[t]);
      start = $urandom_range(0, CODE_CHIPS - 1);
      configure_sweep(HANDOFF_PARTNER, start, 64, 3, 32'h0002_0000, 32'h0020_0000, thresholds[t], 1);
      start_sweep(sweep_start);

      // past the decisions on bins 0 and 1
      wait_cycle(sweep_start + longint'(2 * periods) * CYCLES_PER_PERIOD + 2 * last + 60 + 300);
      read_ok(REG_RX_STATUS, status);
      read_ok(REG_TRACK_CODE, code);
      $display("[%0t] %s: RX_STATUS %08h after the decision on bin 1", $realtime, where, status);
      check(status[3:0] == 4'b0001, $sformatf("%s: RX_STATUS %08h after the decision on bin 1, expected acquiring", where,
                                              status));
      check(code == code_before, $sformatf("%s: TRACK_CODE %08h during the sweep, held at %08h", where, code, code_before));

      // after the last bin
      decision = sweep_start + longint'(3 * periods) * CYCLES_PER_PERIOD + 2 * last + 60;
      wait_cycle(decision + 300);
      read_ok(REG_RX_STATUS, status);
      read_ok(REG_ACQ_RESULT, result);
      read_ok(REG_ACQ_PEAK, peak);
      read_ok(REG_ACQ_MEAN, mean);
      read_ok(REG_ACQ_INFO, info);
      read_ok(REG_TRACK_CODE, code);
      read_ok(REG_TRACK_FREQ, frequency);
      $display("[%0t] %s: RX_STATUS %08h ACQ_RESULT %08h PEAK %0d MEAN %0d PERIODS %0d TRACK_CODE %08h", $realtime, where,
               status, result, peak, mean, info[31:16], code);
      check(status == 32'h14, $sformatf("%s: RX_STATUS %08h after a sweep over no signal, expected 00000014", where, status));
      check(result == {16'h0, 6'h0, 10'(start)} && peak == 32'h0 && mean == 32'h0,
            $sformatf("%s: ACQ_RESULT %08h PEAK %0d MEAN %0d, expected bin 0 at phase %0d undetected, PEAK and MEAN 0",
                      where, result, peak, mean, start));
      check(info[31:16] == 16'(3 * periods), $sformatf("%s: PERIODS %0d, expected all %0d", where, info[31:16], 3 * periods));
      check(code == code_before && frequency == 32'h0,
            $sformatf("%s: TRACK_CODE %08h TRACK_FREQ %08h, expected %08h and 0 with no hand-off", where, code, frequency,
                      code_before));
      $display("[%0t] CASE %s: %s", $realtime, where, errors == errors_before ? "pass" : "FAIL");
    end
  endtask

  // Memory writes cut by clk_smp held high

  // a clk_smp stop of 492 half periods, about 3 us, starts and ends on the clock's own grid
  localparam int MEMORY_STOP_HALVES = 492;

  // the first cycle from a lead on in which a clk_smp write can pulse
  task automatic reachable_pulse(input int lead, output longint pulse);
    @(posedge clk_smp);
    #1;
    pulse = smp_cycle + lead;
    while (setup_edge_for(pulse) < 0.0) pulse++;
  endtask

  task automatic read_plain(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int cycles;
    access(0, address, 32'h0, data, error, cycles);
    check(!error, $sformatf("read of %03h ended with PSLVERR", address));
  endtask

  // wait for the bridges and the FIFO, without logging reads for the model
  task automatic memory_settle();
    logic [31:0] status;
    wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
    status = 32'h20;
    for (int i = 0; i < 40 && status[5]; i++) read_plain(REG_RX_STATUS, status);
    check(!status[5], $sformatf("FIFO still closed after a clk_smp stop (RX_STATUS %08h)", status));
    wait_ns(1500.0);
  endtask

  longint record_cycles [$];
  int record_index [$];

  // a CAPTURE in cycle c with clk_smp held high after the edge that starts cycle c + hold
  task automatic record_stop_trial(input int hold);
    logic [31:0] records_before;
    logic [31:0] records_after;
    logic [31:0] unused;
    expected_record_t entry;
    longint capture;
    real rise_ns;
    int delivered_before;
    int delivered_stopped;
    int committed;
    int cycles;
    bit error;

    read_plain(REG_RECORDS, records_before);
    delivered_before = delivered.size();
    settle_smp_bridge(REG_RX_CMD);
    reachable_pulse(40, capture);
    rise_ns = setup_edge_for(capture);
    wait_ns(rise_ns - 59.0 - $realtime);

    // the record may be lost with the stop, so its link entry is optional and the sequence check is off for the run
    entry.source = 1;
    entry.issue_ns = $realtime;
    entry.end_ns = $realtime;
    entry.sequence_expect = -1;
    entry.time_known = 0;
    entry.time_low = 0;
    entry.time_high = 0;
    entry.valid_expect = -1;
    entry.lock_expect = -1;
    entry.optional = 1;
    void'(link.add(entry));
    fork
      begin
        access(1, REG_RX_CMD, CMD_CAPTURE, unused, error, cycles);
      end
      begin
        wait_cycle(capture + hold);
        set_stop(AREA_SMP, 1);
        wait_ns(MEMORY_STOP_HALVES * smp_half_ns);
        delivered_stopped = delivered.size() - delivered_before;
        set_stop(AREA_SMP, 0);
      end
    join
    check(apb.strobe_cycle + 1 == capture, $sformatf("CAPTURE pulsed in cycle %0d, aimed at %0d", apb.strobe_cycle + 1,
                                                     capture));

    // the pulse came before the stop, so the write acted, whether or not it ended with PSLVERR
    log_smp_write(REG_RX_CMD, CMD_CAPTURE);

    memory_settle();
    read_plain(REG_RECORDS, records_after);
    committed = int'(records_after[15:0] - records_before[15:0]);
    $display("[%0t] record, held after edge c + %0d: %0d delivered while stopped, %0d committed, %0d delivered in all, %0d refused",
             $realtime, hold, delivered_stopped, committed, delivered.size() - delivered_before,
             records_after[31:16] - records_before[31:16]);
    check(committed <= 1 && committed == delivered.size() - delivered_before,
          $sformatf("record held after c + %0d: %0d committed and %0d delivered", hold, committed,
                    delivered.size() - delivered_before));
    check(committed + int'(records_after[31:16] - records_before[31:16]) == 1,
          $sformatf("record held after c + %0d: RECORDS %08h, was %08h, expected the capture committed or refused", hold,
                    records_after, records_before));
    record_cycles.push_back(capture);
    record_index.push_back(delivered.size() > delivered_before ? delivered_before : -1);
  endtask

  longint snapshot_offset;

  function automatic logic [31:0] snapshot_word(input longint start, input int word);
    logic [15:0] first;
    first = 16'(pattern_at(start) + snapshot_offset + 2 * word);
    return {first + 16'd1, first};
  endfunction

  // SNAP_START in cycle a with clk_smp held high after the edge that starts cycle a + hold; reads while stopped
  // are refused or give the pairs taken
  task automatic snapshot_stop_trial(input int hold);
    logic [31:0] status;
    logic [31:0] data;
    longint start;
    real stop_ns;
    int refused;
    int cycles;
    bit error;
    bit placed;
    int words [5] = '{0, 508, 509, 510, 511};

    reachable_pulse(60, start);
    write_at(REG_RX_CMD, CMD_SNAP_START, start, placed);
    if (!placed) return;
    wait_cycle(start + hold);
    set_stop(AREA_SMP, 1);
    stop_ns = $realtime;
    wait_ns(150.0);
    read_ok(REG_STATUS, status);
    refused = 0;
    foreach (words[i]) begin
      access(0, SNAP_WINDOW + 12'(4 * words[i]), 32'h0, data, error, cycles);
      if (error) refused++;
      check(error || (status[5] && !status[4]),
            $sformatf("snapshot held after a + %0d: word %0d read with STATUS %08h", hold, words[i], status));
      check(error || data == snapshot_word(start, words[i]),
            $sformatf("snapshot held after a + %0d: word %0d reads %08h while stopped, pairs taken %08h", hold, words[i],
                      data, snapshot_word(start, words[i])));
    end
    $display("[%0t] snapshot, held after edge a + %0d: STATUS %08h, %0d of %0d reads refused while stopped", $realtime,
             hold, status, refused, $size(words));
    wait_ns(stop_ns + MEMORY_STOP_HALVES * smp_half_ns - $realtime);
    set_stop(AREA_SMP, 0);

    // after the restart every read is taken and right
    status = 32'h10;
    for (int i = 0; i < 20 && (status[4] || !status[5]); i++) begin
      wait_apb(10);
      read_ok(REG_STATUS, status);
    end
    check(status[5] && !status[4], $sformatf("snapshot held after a + %0d: STATUS %08h after the restart", hold, status));
    foreach (words[i]) begin
      read_ok(SNAP_WINDOW + 12'(4 * words[i]), data);
      check(data == snapshot_word(start, words[i]), $sformatf("snapshot held after a + %0d: word %0d reads %08h, pairs taken %08h",
                                                              hold, words[i], data, snapshot_word(start, words[i])));
    end
    memory_settle();
  endtask

  task automatic run_memory_stops();
    receiver_model model;
    logic [31:0] status;
    logic [31:0] data;
    logic [15:0] shift;
    longint start;
    int found;
    bit placed;

    bring_up_again();
    exact_timing = 1;
    valid_mode = 0;
    source_mode = 1;
    ready_mode = 0;
    link.gap_until_ns = 1.0e12;
    @(posedge clk_smp);
    #1;
    pattern_base = pattern_count - smp_cycle - 1;
    write_ok(REG_CARR_NOM, 32'h0123_4567);

    // one record captured without a stop, so that the FIFO slots hold an older record
    $display("[%0t] memory stops: records", $realtime);
    record_stop_trial(200);
    for (int hold = 0; hold <= 14; hold++) record_stop_trial(hold);

    // each record delivered is the one captured in its cycle
    model = new(correlators, codes);
    model.pairs = port_log;
    model.pairs_first = port_log_first;
    model.time_seen = time_log;
    model.writes = smp_writes;
    model.run_until(smp_cycle);
    foreach (record_cycles[i]) begin
      found = -1;
      foreach (model.records[r]) if (model.records[r].cycle == record_cycles[i]) found = r;
      check(found >= 0, $sformatf("the model captured no record in cycle %0d", record_cycles[i]));
      if (found < 0 || record_index[i] < 0) continue;
      check(record_text(delivered[record_index[i]]) == record_text(model.records[found].record),
            $sformatf("record of cycle %0d delivered as %s, captured as %s", record_cycles[i],
                      record_text(delivered[record_index[i]]), record_text(model.records[found].record)));
    end

    // a snapshot without a stop gives the first pair against the cycle of SNAP_START
    $display("[%0t] memory stops: snapshots", $realtime);
    snapshot_offset = 0;
    reachable_pulse(60, start);
    write_at(REG_RX_CMD, CMD_SNAP_START, start, placed);
    status = 32'h10;
    for (int i = 0; i < 40 && (status[4] || !status[5]); i++) begin
      wait_apb(10);
      read_ok(REG_STATUS, status);
    end
    read_ok(SNAP_WINDOW, data);
    shift = data[15:0] - 16'(pattern_at(start));
    snapshot_offset = shift[15] ? longint'(shift) - 65536 : longint'(shift);
    check(snapshot_offset >= -8 && snapshot_offset <= 8, $sformatf("snapshot of SNAP_START in cycle %0d starts at pair %0d, %0d off",
                                                                   start, data[15:0], snapshot_offset));
    for (int hold = 1022; hold <= 1030; hold++) snapshot_stop_trial(hold);
  endtask
