// DIGNE-ORR receiver model
`timescale 1ns/1ps
package orr_receiver_pkg;
  import orr_model_pkg::*;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ACQUIRING = 1;
  localparam int STATE_PULL_IN = 2;
  localparam int STATE_LOCK = 3;

  // a clk_smp register write, from the cycle in which its register holds the new value
  typedef struct {
    longint cycle;
    logic [11:0] address;
    logic [31:0] data;
  } smp_write_t;

  // a clk_smp register read, with the strobe cycle in which it takes the register
  typedef struct {
    longint cycle;
    logic [11:0] address;
    logic [31:0] value;
    string where;
  } smp_read_t;

  // a record as the model captures it
  typedef struct {
    longint cycle;
    record_t record;
  } model_record_t;

  // outcome of one acquisition bin
  typedef struct {
    longint peak;
    int phase;
    longint mean;
    bit detected;
  } bin_result_t;

  // a dump on its way out of tracking
  typedef struct {
    longint sums [6];
    int kind;
    longint leaves;
  } dump_t;

  // work that a dump starts, due in a later cycle
  typedef struct {
    longint cycle;
    int kind;
    longint value;
    longint value2;
    int dump_state;
  } pending_t;

  localparam int DUE_CORDIC = 0;
  localparam int DUE_STATE = 1;
  localparam int DUE_LOAD = 2;
  localparam int DUE_RATE = 3;
  localparam int DUE_DECISION = 4;

  // sine and cosine table of the front end
  class carrier_table;
    static int cosine [256];
    static int sine [256];
    static bit ready = 0;

    static function void build();
      if (ready) return;
      for (int k = 0; k < 256; k++) begin
        cosine[k] = round_away(31.0 * $cos(2.0 * 3.14159265358979 * real'(k) / 256.0));
        sine[k] = round_away(31.0 * $sin(2.0 * 3.14159265358979 * real'(k) / 256.0));
      end
      ready = 1;
    endfunction
  endclass

  // Carrier discriminator, 16 CORDIC iterations on the prompt dump

  localparam int ATAN_STEPS [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                     652, 326, 163, 81, 41, 20, 10, 5};

  function automatic int cordic_angle(input longint prompt_i, input longint prompt_q);
    longint x;
    longint y;
    longint next_x;
    longint z;
    int shift;
    logic [18:0] wrapped;

    // 25-bit values, turned by half a cycle into the right half plane
    x = prompt_i;
    y = prompt_q;
    if (x < 0) begin
      x = -x;
      y = -y;
    end

    // normalize, then drop two bits
    shift = 0;
    for (int s = 24; s >= 0; s--) begin
      if (fits25(x <<< s) && fits25(y <<< s)) begin
        shift = s;
        break;
      end
    end
    x = (x <<< shift) >>> 2;
    y = (y <<< shift) >>> 2;

    // rotate towards the x axis
    z = 8;
    for (int i = 0; i < 16; i++) begin
      next_x = (y < 0) ? x - (y >>> i) : x + (y >>> i);
      if (y < 0) begin
        y = y + (x >>> i);
        z = z - ATAN_STEPS[i];
      end else begin
        y = y - (x >>> i);
        z = z + ATAN_STEPS[i];
      end
      x = next_x;
    end
    wrapped = 19'(z);
    return int'($signed(wrapped[18:4]));
  endfunction

  function automatic bit fits25(input longint value);
    return value >= -(longint'(1) << 24) && value < (longint'(1) << 24);
  endfunction

  function automatic longint wrap_signed(input longint value, input int bits);
    longint span;
    longint low;
    span = longint'(1) << bits;
    low = value & (span - 1);
    return (low >= (span >> 1)) ? low - span : low;
  endfunction

  // The clk_smp domain, cycle by cycle, from the port samples and the register writes

  class receiver_model;
    // design and bench settings
    int correlators;
    code_book codes;

    // what the bench drove and wrote since rst_smp_n
    logic [16:0] pairs [$];
    longint pairs_first;
    longint time_seen [$];
    smp_write_t writes [$];
    int write_index;

    // what the bench read, checked in the strobe cycle of each read
    smp_read_t reads [$];
    int read_index;
    int read_errors;
    int reads_checked;
    string errors_text [$];
    model_record_t records [$];

    // clk_smp registers
    logic [31:0] carr_nom;
    bit enable;
    int partner;
    bit auto_handoff;
    bit sync_enable;
    int window_start;
    int window_length;
    logic [31:0] bin_first;
    logic [31:0] bin_step;
    int bin_total;
    int threshold;
    int code_gain;
    logic [23:0] carrier_gains;
    int lock_count;
    int pull_limit;
    int slip_limit;
    logic [31:0] sync_word;
    int sync_length;

    // command pulses of this cycle
    bit arm_now;
    bit auto_now;
    bit start_now;
    bit stop_now;
    bit capture_now;

    // front end
    longint cycle;
    logic [31:0] theta;
    logic [23:0] wraps;
    logic [31:0] offset;
    logic [31:0] offset_before;
    logic [31:0] nominal_before;
    logic [31:0] word;
    logic [31:0] word_before;
    int mixed_i0 [8];
    int mixed_q0 [8];
    int mixed_i1 [8];
    int mixed_q1 [8];
    logic [31:0] carrier_phase_of [8];
    longint samples;

    // acquisition
    int state;
    bit armed;
    longint armed_cycle;
    bit sweeping;
    longint period_start;
    int bin;
    int period;
    int periods_per_bin;
    int periods_counted;
    int last_count;
    int chips [1024];
    longint sum_i [32];
    longint sum_q [32];
    int test_phase [32];
    bit live [32];
    int line_phase;
    longint grid [1024];
    bin_result_t bin_results [$];
    bit acq_done;
    bit acq_detected;
    bit bin_found;
    int best_bin;
    int best_phase;
    logic [31:0] acq_result;
    logic [31:0] acq_peak;
    logic [31:0] acq_mean;

    // hand-off
    longint handoff_cycle;
    longint handoffs [$];
    logic [31:0] handoff_offset;
    int handoff_phase;

    // tracking
    logic [31:0] code_phase;
    logic [31:0] code_phase_before;
    int rate;
    longint sums_from;
    longint sums [6];
    dump_t dumps [$];
    logic [31:0] prompt_i_reg;
    logic [31:0] prompt_q_reg;
    pending_t pending [$];

    // carrier loop and receiver state
    longint integrator;
    bit have_previous;
    int previous_angle;
    int previous_kind;
    int good_dumps;
    int bad_dumps;
    int slips;
    bit slip_pending;
    int dumps_judged;
    int last_phase_error;
    int lock_dumps;
    int lock_losses;
    longint first_sums;

    // re-acquisition: held count K, pull count C, the automatic flag and RESWEEPS
    int held_count;
    int pull_count;
    int pull_count_before;
    int pull_limit_before;
    bit auto_armed;
    int resweeps;
    bit lock_dump_judged;
    bit lock_dump_good;
    longint auto_armings [$];
    longint held_cycles [$];

    // updates that take effect at the next edge
    int next_state;
    logic [31:0] next_offset;
    int next_rate;
    bit next_slip;

    // time transfer
    logic [31:0] symbols;
    int symbol_count;
    int sequence_number;

    function new(int correlators, code_book codes);
      carrier_table::build();
      this.correlators = correlators;
      this.codes = codes;
      reset();
    endfunction

    // state right after rst_smp_n
    function void reset();
      carr_nom = 32'h0;
      enable = 0;
      partner = 0;
      auto_handoff = 0;
      sync_enable = 0;
      window_start = 0;
      window_length = CODE_CHIPS;
      bin_first = 32'h0;
      bin_step = 32'h0;
      bin_total = 1;
      threshold = 0;
      code_gain = 0;
      carrier_gains = 24'h0;
      lock_count = 1;
      pull_limit = 0;
      slip_limit = 0;
      sync_word = 32'h0;
      sync_length = 32;
      arm_now = 0;
      auto_now = 0;
      start_now = 0;
      stop_now = 0;
      capture_now = 0;
      cycle = 0;
      theta = 32'h0;
      wraps = 24'h0;
      offset = 32'h0;
      offset_before = 32'h0;
      nominal_before = 32'h0;
      word = 32'h0;
      word_before = 32'h0;
      foreach (mixed_i0[i]) begin
        mixed_i0[i] = 0;
        mixed_q0[i] = 0;
        mixed_i1[i] = 0;
        mixed_q1[i] = 0;
        carrier_phase_of[i] = 32'h0;
      end
      samples = 0;
      state = STATE_IDLE;
      armed = 0;
      armed_cycle = -1;
      sweeping = 0;
      periods_counted = 0;
      line_phase = 0;
      bin_results.delete();
      acq_done = 0;
      acq_detected = 0;
      bin_found = 0;
      best_bin = 0;
      best_phase = 0;
      acq_result = 32'h0;
      acq_peak = 32'h0;
      acq_mean = 32'h0;
      handoff_cycle = -10;
      handoffs.delete();
      held_count = 0;
      pull_count = 0;
      pull_count_before = 0;
      pull_limit_before = 0;
      auto_armed = 0;
      resweeps = 0;
      lock_dump_judged = 0;
      lock_dump_good = 0;
      auto_armings.delete();
      held_cycles.delete();
      code_phase = 32'h0;
      code_phase_before = 32'h0;
      rate = 0;
      sums_from = -1;
      dumps.delete();
      prompt_i_reg = 32'h0;
      prompt_q_reg = 32'h0;
      pending.delete();
      integrator = 0;
      have_previous = 0;
      good_dumps = 0;
      bad_dumps = 0;
      slips = 0;
      slip_pending = 0;
      dumps_judged = 0;
      last_phase_error = 0;
      lock_dumps = -1;
      lock_losses = 0;
      first_sums = -1;
      next_state = STATE_IDLE;
      next_offset = 32'h0;
      next_rate = 0;
      next_slip = 0;
      symbols = 32'h0;
      symbol_count = 0;
      sequence_number = 0;
      write_index = 0;
      read_index = 0;
      read_errors = 0;
      reads_checked = 0;
      errors_text.delete();
      records.delete();
    endfunction

    // Register writes, from the cycle in which the register holds the new value

    function void apply_write(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_RX_CTRL: begin
          enable = data[0];
          partner = int'(data[6:4]);
          auto_handoff = data[8];
          sync_enable = data[9];
          if (!enable) stop_now = 1;
        end
        REG_RX_CMD: begin
          if (data[0]) start_now = 1;
          if (data[1]) stop_now = 1;
          else if (data[0] && enable) arm_now = 1;
          if (data[2]) capture_now = 1;
        end
        REG_CARR_NOM: carr_nom = data;
        REG_ACQ_WINDOW: begin
          window_start = int'(data[9:0]);
          window_length = orr_model_pkg::window_length(data);
        end
        REG_ACQ_BIN_FIRST: bin_first = data;
        REG_ACQ_BIN_STEP: bin_step = data;
        REG_ACQ_BIN_COUNT: bin_total = orr_model_pkg::bin_count(data);
        REG_ACQ_THRESHOLD: threshold = int'(data[7:0]);
        REG_DLL_GAIN: code_gain = int'(data[3:0]);
        REG_CARR_GAINS: carrier_gains = data[23:0];
        REG_LOCK_CTRL: begin
          lock_count = (data[7:0] == 8'd0) ? 1 : int'(data[7:0]);
          pull_limit = int'(data[15:8]);
          slip_limit = int'(data[31:16]);
        end
        REG_SYNC_WORD: sync_word = data;
        REG_SYNC_LEN: sync_length = orr_model_pkg::sync_length(data);
        default: ;
      endcase
    endfunction

    // STOP, ENABLE = 0 and ACQ_START end what runs, idle from the next edge; a dump that has left tracking
    // still passes through both loops, and only a pending decision and the dumps still inside are dropped
    function void stop_receiver();
      armed = 0;
      sweeping = 0;
      handoff_cycle = -10;
      sums_from = -1;
      dumps.delete();
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].kind == DUE_DECISION) pending.delete(i);
      end
      next_state = STATE_IDLE;
      next_offset = 32'h0;
    endfunction

    // Acquisition

    function logic [31:0] bin_offset(int index);
      return bin_first + 32'(index) * bin_step;
    endfunction

    function void arm_sweep();
      stop_receiver();
      armed = 1;
      armed_cycle = cycle;
      acq_done = 0;
      acq_detected = 0;
      bin_found = 0;
      acq_result[31] = 1'b0;
      bin_results.delete();
      next_state = STATE_ACQUIRING;
      next_offset = bin_first;
      periods_per_bin = orr_model_pkg::periods_per_bin(window_length, correlators);
      last_count = window_length - (periods_per_bin - 1) * correlators;
      for (int n = 0; n < CODE_CHIPS; n++) chips[n] = codes.chip(partner, n);
    endfunction

    function void start_period(bit first_of_bin);
      if (first_of_bin) begin
        period = 0;
        for (int n = 0; n < CODE_CHIPS; n++) grid[n] = 0;
      end
      period_start = cycle;
      for (int k = 0; k < correlators; k++) begin
        live[k] = (period * correlators + k < window_length);
        test_phase[k] = (window_start + period * correlators + k) % CODE_CHIPS;
        sum_i[k] = 0;
        sum_q[k] = 0;
      end
      line_phase = test_phase[0];
    endfunction

    // correlate the baseband of this cycle
    function void correlate(int base_i, int base_q);
      int epoch;
      int chip_index;
      longint scaled_i;
      longint scaled_q;
      epoch = int'(cycle % CYCLES_PER_PERIOD);
      chip_index = epoch >> 3;
      for (int k = 0; k < correlators; k++) begin
        if (!live[k]) continue;
        if (chips[(chip_index - test_phase[k]) & (CODE_CHIPS - 1)] > 0) begin
          sum_i[k] += base_i;
          sum_q[k] += base_q;
        end else begin
          sum_i[k] -= base_i;
          sum_q[k] -= base_q;
        end
      end

      // dump each coherent block into the grid
      if ((epoch % CYCLES_PER_BLOCK) != CYCLES_PER_BLOCK - 1) return;
      for (int k = 0; k < correlators; k++) begin
        if (!live[k]) continue;
        scaled_i = sum_i[k] >>> 6;
        scaled_q = sum_q[k] >>> 6;
        if (epoch == CYCLES_PER_BLOCK - 1) grid[test_phase[k]] = scaled_i * scaled_i + scaled_q * scaled_q;
        else grid[test_phase[k]] += scaled_i * scaled_i + scaled_q * scaled_q;
        sum_i[k] = 0;
        sum_q[k] = 0;
      end
    endfunction

    // search a finished bin; the decision comes 2n + 60 cycles into the next period
    function void search_bin();
      bin_result_t result;
      pending_t due;
      longint total;
      int phase;
      result.peak = -1;
      result.phase = 0;
      total = 0;
      for (int n = 0; n < window_length; n++) begin
        phase = (window_start + n) % CODE_CHIPS;
        total += grid[phase];
        if (grid[phase] > result.peak) begin
          result.peak = grid[phase];
          result.phase = phase;
        end
      end
      result.mean = total / window_length;
      result.detected = (16 * result.peak >= longint'(threshold) * result.mean) && result.peak > 0;
      bin_results.push_back(result);
      due.cycle = cycle + 2 * last_count + 60;
      due.kind = DUE_DECISION;
      due.value = bin;
      pending.push_back(due);
    endfunction

    // the decision on a bin, taking effect at the end of its cycle; after a detected bin the sweep goes on
    // while each bin is a new best, detected with a larger PEAK
    function void decide(int index);
      bin_result_t result;
      bit new_best;
      bit stop;
      result = bin_results[index];
      new_best = result.detected && (!bin_found || result.peak > longint'(acq_peak));
      if (bin_found ? new_best : (index == 0 || result.detected || result.peak > longint'(acq_peak))) begin
        acq_peak = 32'(result.peak);
        acq_mean = 32'(result.mean);
        acq_result = {1'b0, 5'd0, 10'(index), 6'd0, 10'(result.phase)};
      end
      stop = (index + 1 >= bin_total) || (bin_found && !new_best);
      if (new_best) begin
        bin_found = 1;
        best_bin = index;
        best_phase = result.phase;
      end
      if (!stop) return;
      armed = 0;
      sweeping = 0;
      acq_done = 1;
      acq_detected = bin_found;
      acq_result[31] = bin_found;
      next_state = STATE_IDLE;
      next_offset = 32'h0;
      if (bin_found && auto_handoff) begin
        handoff_cycle = cycle + 1;
        handoff_offset = bin_offset(best_bin);
        handoff_phase = best_phase;
        next_offset = handoff_offset;
      end
    endfunction

    // sequence periods and bins on the local code epoch; a sweep armed in a cycle with E = 0 starts a period later
    function void sequence_acquisition();
      int epoch;
      epoch = int'(cycle % CYCLES_PER_PERIOD);
      if (epoch == 0 && armed && armed_cycle < cycle && !sweeping && bin_results.size() == 0) begin
        sweeping = 1;
        bin = 0;
        start_period(1);
      end else if (epoch == 0 && sweeping) begin
        period++;
        if (period < periods_per_bin) begin
          start_period(0);
        end else begin
          search_bin();
          if (bin + 1 < bin_total) begin
            bin++;
            start_period(1);
          end else begin
            sweeping = 0;
          end
        end
      end

      // step the offset two cycles ahead of the next bin
      if (sweeping && epoch == CYCLES_PER_PERIOD - 3 && period + 1 == periods_per_bin && bin + 1 < bin_total) begin
        next_offset = bin_offset(bin + 1);
      end
    endfunction

    // Tracking

    function void hand_off();
      logic [31:0] epoch_phase;
      int epoch;
      epoch = int'(cycle % CYCLES_PER_PERIOD);
      epoch_phase = 32'(epoch) << 19;
      code_phase = epoch_phase - (32'(handoff_phase) << 22);
      rate = 0;
      next_rate = 0;
      state = STATE_PULL_IN;
      next_state = STATE_PULL_IN;
      offset = handoff_offset;
      next_offset = handoff_offset;
      integrator = longint'($signed(handoff_offset)) <<< 8;
      slips = 0;
      good_dumps = 0;
      bad_dumps = 0;
      have_previous = 0;
      dumps_judged = 0;
      lock_dumps = -1;
      dumps.delete();
      pending.delete();
      handoffs.push_back(cycle - 1);

      // the first code read waits a cycle behind the acquisition line's read
      if (((epoch - 8 * line_phase - 4) & 255) == 0) sums_from = cycle + 7;
      else sums_from = cycle + 6;
      first_sums = sums_from;
      for (int n = 0; n < 6; n++) sums[n] = 0;
    endfunction

    function int code_chip(logic [31:0] phase);
      return chips[phase[31:22]];
    endfunction

    // close the sums at a block or period edge, then add this cycle's baseband
    function void track(int base_i0, int base_q0, int base_i1, int base_q1);
      logic [31:0] second;
      dump_t dump;
      int chip;
      bit boundary;
      if (state != STATE_PULL_IN && state != STATE_LOCK) return;
      if (sums_from < 0 || cycle < sums_from) return;
      if (state == STATE_LOCK) boundary = (code_phase_before[31:28] == 4'hF && code_phase[31:28] == 4'h0);
      else boundary = (code_phase_before[31:28] != code_phase[31:28]);
      if (boundary && cycle > sums_from) begin
        dump.sums = sums;
        dump.kind = state;
        dump.leaves = cycle + 4;
        dumps.push_back(dump);
        foreach (sums[n]) sums[n] = 0;
      end
      second = code_phase + 32'h0004_0000 + 32'(rate);
      chip = code_chip(code_phase + 32'h0020_0000);
      sums[0] += chip * base_i0;
      sums[1] += chip * base_q0;
      chip = code_chip(second + 32'h0020_0000);
      sums[0] += chip * base_i1;
      sums[1] += chip * base_q1;
      chip = code_chip(code_phase);
      sums[2] += chip * base_i0;
      sums[3] += chip * base_q0;
      chip = code_chip(second);
      sums[2] += chip * base_i1;
      sums[3] += chip * base_q1;
      chip = code_chip(code_phase - 32'h0020_0000);
      sums[4] += chip * base_i0;
      sums[5] += chip * base_q0;
      chip = code_chip(second - 32'h0020_0000);
      sums[4] += chip * base_i1;
      sums[5] += chip * base_q1;
    endfunction

    function longint magnitude(longint i, longint q);
      longint a;
      longint b;
      a = (i < 0) ? -i : i;
      b = (q < 0) ? -q : q;
      return (a > b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    // a dump leaves tracking: registers, code loop, symbol and sync word, carrier loop
    function void dump_leaves(dump_t dump);
      longint early;
      longint late;
      pending_t due;
      prompt_i_reg = 32'(dump.sums[2]);
      prompt_q_reg = 32'(dump.sums[3]);

      // code discriminator, whose rate applies 42 cycles on
      early = magnitude(dump.sums[0], dump.sums[1]);
      late = magnitude(dump.sums[4], dump.sums[5]);
      due.cycle = cycle + 41;
      due.kind = DUE_RATE;
      due.value = (early + late == 0) ? 0 : (1024 * (early - late)) / (early + late);
      pending.push_back(due);

      // one data symbol per lock dump, and the sync word
      if (dump.kind == STATE_LOCK) begin
        symbols = {symbols[30:0], dump.sums[2] < 0};
        if (symbol_count < 32) symbol_count++;
        if (sync_enable && symbol_count >= sync_length) begin
          if (sync_match(0)) begin
            capture(0, 0);
            symbol_count = 0;
          end else if (sync_match(1)) begin
            capture(0, 1);
            symbol_count = 0;
          end
        end
      end

      // carrier discriminator, 20 cycles on
      due.cycle = cycle + 20;
      due.kind = DUE_CORDIC;
      due.value = dump.sums[2];
      due.value2 = dump.sums[3];
      due.dump_state = dump.kind;
      pending.push_back(due);
    endfunction

    function bit sync_match(bit inverted);
      logic [31:0] mask;
      mask = (sync_length >= 32) ? 32'hFFFF_FFFF : ((32'h1 << sync_length) - 32'h1);
      return ((symbols ^ (inverted ? ~sync_word : sync_word)) & mask) == 32'h0;
    endfunction

    // phase and frequency errors and the filter, loaded two edges on
    function void carrier_update(longint i, longint q, int kind);
      int angle;
      int frequency_error;
      int base;
      int g1;
      int g2;
      int gf;
      longint new_integrator;
      pending_t due;
      angle = cordic_angle(i, q);
      if (have_previous && kind == previous_kind) frequency_error = int'(wrap_signed(longint'(angle - previous_angle), 15));
      else frequency_error = 0;
      previous_angle = angle;
      previous_kind = kind;
      have_previous = 1;
      base = (kind == STATE_LOCK) ? 12 : 0;
      g1 = int'(carrier_gains[base +: 4]);
      g2 = int'(carrier_gains[base + 4 +: 4]);
      gf = int'(carrier_gains[base + 8 +: 4]);
      new_integrator = wrap_signed(integrator + (longint'(frequency_error) <<< gf) + (longint'(angle) <<< g2), 40);
      due.cycle = cycle + 1;
      due.kind = DUE_STATE;
      due.value = angle;
      due.value2 = 0;
      due.dump_state = kind;
      pending.push_back(due);
      due.kind = DUE_LOAD;
      due.value = new_integrator;
      due.value2 = wrap_signed(new_integrator + (longint'(angle) <<< g1), 40) >>> 8;
      pending.push_back(due);
    endfunction

    // e_p reaches the state machine and the slip detector; their changes take the next edge
    function void judge_dump(int phase_error, int kind);
      int size;
      size = (phase_error < 0) ? -phase_error : phase_error;
      dumps_judged++;
      last_phase_error = phase_error;
      if (kind == STATE_LOCK) begin
        lock_dump_judged = 1;
        lock_dump_good = (size < (1 << 12));
      end
      if (kind == STATE_LOCK && size > slip_limit) begin
        slip_pending = 1;
        next_slip = 1;
      end
      if (state == STATE_PULL_IN) begin
        if (size < (1 << 12)) begin
          good_dumps++;
          if (good_dumps >= lock_count) begin
            next_state = STATE_LOCK;
            if (lock_dumps < 0) lock_dumps = dumps_judged;
          end
        end else begin
          good_dumps = 0;
        end
      end else if (state == STATE_LOCK) begin
        if (size >= (1 << 13)) begin
          bad_dumps++;
          if (bad_dumps >= 4) next_state = STATE_PULL_IN;
        end else begin
          bad_dumps = 0;
        end
      end
    endfunction

    function bit tracking_now();
      return (state == STATE_PULL_IN || state == STATE_LOCK) && next_state != STATE_IDLE && next_state != STATE_ACQUIRING;
    endfunction

    // run what falls due in this cycle, the decisions apart
    function void run_due(bit decisions);
      int index;
      index = 0;
      while (index < pending.size()) begin
        if (pending[index].cycle != cycle || ((pending[index].kind == DUE_DECISION) != decisions)) begin
          index++;
          continue;
        end
        case (pending[index].kind)
          DUE_CORDIC: carrier_update(pending[index].value, pending[index].value2, pending[index].dump_state);
          DUE_STATE: judge_dump(int'(pending[index].value), pending[index].dump_state);
          DUE_LOAD: begin
            integrator = pending[index].value;
            if (tracking_now()) next_offset = 32'(pending[index].value2);
          end
          DUE_RATE: next_rate = int'(wrap_signed(pending[index].value >>> code_gain, 12));
          DUE_DECISION: decide(int'(pending[index].value));
          default: ;
        endcase
        pending.delete(index);
      end
    endfunction

    // Re-acquisition

    // An automatic arming in this cycle. PULL_LIMIT and C are taken as they were in the cycle before, so a LOCK_CTRL
    // write that loads at the edge starting a period counts only from the next period start.
    function bit resweep_due();
      bit allowed;
      bit period_start;
      bit tracking;
      allowed = pull_limit_before > 0 && enable && auto_handoff && !stop_now;
      period_start = (cycle % CYCLES_PER_PERIOD == 0) && cycle != 0;
      tracking = (state == STATE_PULL_IN || state == STATE_LOCK);
      if (!allowed) return 0;
      if (period_start && tracking && held_count < 16 && pull_count_before >= pull_limit_before) return 1;
      return auto_armed && acq_done && !acq_detected;
    endfunction

    // K, C, the automatic flag and RESWEEPS as the edge at the end of this cycle loads them
    function void resweep_counts();
      bit held;
      bit tracking;
      held = (held_count == 16);
      tracking = (state == STATE_PULL_IN || state == STATE_LOCK);

      // keep this cycle's PULL_LIMIT and C for the next cycle's arming
      pull_count_before = pull_count;
      pull_limit_before = pull_limit;

      // count good lock dumps in a row up to the hold; pull-in dumps judged in lock leave K alone
      if (state != STATE_LOCK || (lock_dump_judged && !lock_dump_good)) begin
        held_count = 0;
      end else if (lock_dump_judged && held_count < 16) begin
        held_count++;
        if (held_count == 16) held_cycles.push_back(cycle + 1);
      end

      // clear C after every idle or held cycle, the one before a hand-off included, else count period starts
      if (held || !tracking) pull_count = 0;
      else if ((cycle % CYCLES_PER_PERIOD == 0) && cycle != 0 && pull_count < 255) pull_count++;

      // update the automatic flag and RESWEEPS
      if (start_now) begin
        auto_armed = 0;
        resweeps = 0;
      end else if (auto_now) begin
        auto_armed = 1;
        if (resweeps < 15) resweeps++;
        auto_armings.push_back(cycle);
      end else if (acq_done || stop_now || !enable) begin
        auto_armed = 0;
      end
    endfunction

    // Records

    function void capture(bit command, bit inverted);
      model_record_t entry;
      entry.cycle = cycle;
      entry.record.time_count = 48'(time_now());
      entry.record.sequence_number = 8'(sequence_number);
      entry.record.time_valid = 1;
      entry.record.source = command;
      entry.record.inverted = inverted;
      entry.record.slip = slip_pending;
      entry.record.lock = (state == STATE_LOCK);
      entry.record.spare = 3'b000;
      entry.record.code_phase = code_phase;
      entry.record.carrier_phase = carrier_phase_of[(cycle - FRONT_END_LATENCY) & 7];
      slip_pending = 0;
      sequence_number++;
      records.push_back(entry);
    endfunction

    // the time count seen in clk_smp: the count before edge n - 2, less one
    function longint time_now();
      if (cycle < 2 || cycle - 2 >= time_seen.size()) return 0;
      return (time_seen[cycle - 2] <= 1) ? 0 : time_seen[cycle - 2] - 1;
    endfunction

    // Registers as a read in this cycle returns them

    function logic [31:0] register_value(logic [11:0] address);
      case (address)
        REG_RX_STATUS: return {12'h0, 4'(resweeps), 12'h0, acq_detected, acq_done, 2'(state)};
        REG_ACQ_RESULT: return acq_result;
        REG_ACQ_PEAK: return acq_peak;
        REG_ACQ_MEAN: return acq_mean;
        REG_ACQ_INFO: return {16'(periods_counted), 10'h0, 6'(correlators)};
        REG_TRACK_CODE: return code_phase;
        REG_TRACK_FREQ: return offset;
        REG_PROMPT_I: return prompt_i_reg;
        REG_PROMPT_Q: return prompt_q_reg;
        REG_SLIPS: return {16'h0, 16'(slips)};
        REG_SAMPLES: return 32'(samples);
        default: return 32'h0;
      endcase
    endfunction

    static function bit modelled(logic [11:0] address);
      return address inside {REG_RX_STATUS, REG_ACQ_RESULT, REG_ACQ_PEAK, REG_ACQ_MEAN, REG_ACQ_INFO, REG_TRACK_CODE,
                             REG_TRACK_FREQ, REG_PROMPT_I, REG_PROMPT_Q, REG_SLIPS, REG_SAMPLES};
    endfunction

    static function logic [31:0] register_mask(logic [11:0] address);
      if (address == REG_RX_STATUS) return 32'h000F_000F;
      return 32'hFFFF_FFFF;
    endfunction

    function void check_reads();
      logic [31:0] mask;
      while (read_index < reads.size() && reads[read_index].cycle <= cycle) begin
        if (reads[read_index].cycle == cycle) begin
          mask = register_mask(reads[read_index].address);
          reads_checked++;
          if ((register_value(reads[read_index].address) & mask) != (reads[read_index].value & mask)) begin
            read_errors++;
            errors_text.push_back($sformatf("%s: %03h reads %08h in cycle %0d, model %08h", reads[read_index].where,
                                            reads[read_index].address, reads[read_index].value & mask, cycle,
                                            register_value(reads[read_index].address) & mask));
          end
        end
        read_index++;
      end
    endfunction

    // Front end

    function void mix_pair(logic [16:0] pair);
      logic [31:0] phase;
      int x;
      int index;
      int value_i [2];
      int value_q [2];
      phase = theta;
      for (int half = 0; half < 2; half++) begin
        x = pair[16] ? int'($signed(pair[8 * half +: 8])) : 0;
        index = int'(phase[31:24]);
        value_i[half] = (x * carrier_table::cosine[index]) >>> 5;
        value_q[half] = (x * -carrier_table::sine[index]) >>> 5;
        phase = phase + word_before;
      end
      mixed_i0[cycle & 7] = value_i[0];
      mixed_q0[cycle & 7] = value_q[0];
      mixed_i1[cycle & 7] = value_i[1];
      mixed_q1[cycle & 7] = value_q[1];
      carrier_phase_of[cycle & 7] = {wraps, theta[31:24]};
      if (pair[16] && cycle >= 1) samples++;
      {wraps, theta} = {wraps, theta} + {24'h0, word_before << 1};
    endfunction

    // One clk_smp cycle

    function void step();
      longint index;
      int slot;

      // edge: registers take what the cycle before prepared
      word_before = word;
      word = nominal_before + offset_before;
      if (next_state == STATE_LOCK && state != STATE_LOCK) begin
        symbol_count = 0;
        bad_dumps = 0;
      end
      if (next_state == STATE_PULL_IN && state == STATE_LOCK) begin
        good_dumps = 0;
        lock_losses++;
      end
      state = next_state;
      offset = next_offset;
      rate = next_rate;
      if (next_slip) slips = (slips + 1) & 32'hFFFF;
      next_slip = 0;
      if (cycle == handoff_cycle + 1) hand_off();

      // writes and command pulses of this cycle
      while (write_index < writes.size() && writes[write_index].cycle <= cycle) begin
        if (writes[write_index].cycle == cycle) apply_write(writes[write_index].address, writes[write_index].data);
        write_index++;
      end

      // drop a hand-off whose own cycle holds STOP, ENABLE = 0 or ACQ_START, with the offset it gave that cycle
      if (cycle == handoff_cycle && (stop_now || arm_now)) begin
        handoff_cycle = -10;
        offset = 32'h0;
      end

      // discriminator work, dumps leaving tracking, then command captures, all within the cycle
      lock_dump_judged = 0;
      run_due(0);
      while (dumps.size() > 0 && dumps[0].leaves == cycle) begin
        dump_leaves(dumps[0]);
        void'(dumps.pop_front());
      end
      if (capture_now) capture(1, 0);
      capture_now = 0;
      check_reads();

      // end of the cycle: the automatic arming, then decisions and commands
      auto_now = resweep_due();
      resweep_counts();
      run_due(1);
      if (stop_now) stop_receiver();
      if (arm_now || auto_now) arm_sweep();
      if (cycle % CYCLES_PER_PERIOD == CYCLES_PER_PERIOD - 1) begin
        if (sweeping) periods_counted++;
        else if (armed && bin_results.size() == 0) periods_counted = 0;
      end
      stop_now = 0;
      start_now = 0;

      // acquisition and tracking on this cycle's baseband
      slot = int'((cycle - FRONT_END_LATENCY) & 7);
      sequence_acquisition();
      if (sweeping) correlate(mixed_i0[slot] + mixed_i1[slot], mixed_q0[slot] + mixed_q1[slot]);
      track(mixed_i0[slot], mixed_q0[slot], mixed_i1[slot], mixed_q1[slot]);

      // the pair taken at this edge
      index = cycle - 1 - pairs_first;
      mix_pair((index >= 0 && index < pairs.size()) ? pairs[index] : 17'h0);

      // the code NCO moves in pull-in and lock
      code_phase_before = code_phase;
      if (state == STATE_PULL_IN || state == STATE_LOCK) code_phase = code_phase + 32'h0008_0000 + 32'(2 * rate);
      nominal_before = carr_nom;
      offset_before = offset;
      arm_now = 0;
      cycle++;
    endfunction

    function void run_until(longint end_cycle);
      while (cycle < end_cycle) step();
    endfunction
  endclass

endpackage
