// DIGNE-ORR reference model
`timescale 1ns/1ps
package orr_model_pkg;

  // code and sample stream
  localparam int CODE_CHIPS = 1024;
  localparam int CYCLES_PER_CHIP = 8;
  localparam int CYCLES_PER_PERIOD = 8192;
  localparam int CYCLES_PER_BLOCK = 512;
  localparam int FRONT_END_LATENCY = 6;
  localparam int FIFO_RECORDS = 64;
  localparam int SNAPSHOT_PAIRS = 1024;

  // A sync record is captured four cycles into the code period, so its code phase lies
  // between 8 and 10 sample steps of 2^18 + r above chip 0, with |r| at most 1024.
  localparam logic [31:0] SYNC_PHASE_LOW = 32'h0020_0000 - 32'd8 * 32'd1024;
  localparam logic [31:0] SYNC_PHASE_HIGH = 32'h0028_0000 + 32'd10 * 32'd1024;

  // APB bounds in clk_apb cycles, the setup cycle counted as the first
  localparam int BRIDGE_ANSWER_CYCLES = 13;
  localparam int BRIDGE_LIMIT_CYCLES = 16;
  localparam int BRIDGE_REOPEN_CYCLES = 30;

  // A code write or snapshot read whose setup cycle is one of the first two
  // clk_apb cycles out of rst_apb_n proceeds as if set up in the third, so
  // that it is judged by the levels in clk_smp. LEVEL_WAIT_CYCLES is the
  // most cycles that adds: a code write set up in the first ends in the fourth.
  localparam int LEVEL_WAIT_CYCLES = 2;

  // clk_apb registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERRORS = 12'h008;
  localparam logic [11:0] REG_ERROR_ADDR = 12'h00C;
  localparam logic [11:0] REG_SCRATCH = 12'h010;

  // clk_smp registers
  localparam logic [11:0] REG_RX_CTRL = 12'h080;
  localparam logic [11:0] REG_RX_CMD = 12'h084;
  localparam logic [11:0] REG_RX_STATUS = 12'h088;
  localparam logic [11:0] REG_CARR_NOM = 12'h08C;
  localparam logic [11:0] REG_ACQ_WINDOW = 12'h090;
  localparam logic [11:0] REG_ACQ_BIN_FIRST = 12'h094;
  localparam logic [11:0] REG_ACQ_BIN_STEP = 12'h098;
  localparam logic [11:0] REG_ACQ_BIN_COUNT = 12'h09C;
  localparam logic [11:0] REG_ACQ_THRESHOLD = 12'h0A0;
  localparam logic [11:0] REG_ACQ_RESULT = 12'h0A4;
  localparam logic [11:0] REG_ACQ_PEAK = 12'h0A8;
  localparam logic [11:0] REG_ACQ_MEAN = 12'h0AC;
  localparam logic [11:0] REG_ACQ_INFO = 12'h0B0;
  localparam logic [11:0] REG_DLL_GAIN = 12'h0B4;
  localparam logic [11:0] REG_CARR_GAINS = 12'h0B8;
  localparam logic [11:0] REG_LOCK_CTRL = 12'h0BC;
  localparam logic [11:0] REG_TRACK_CODE = 12'h0C0;
  localparam logic [11:0] REG_TRACK_FREQ = 12'h0C4;
  localparam logic [11:0] REG_PROMPT_I = 12'h0C8;
  localparam logic [11:0] REG_PROMPT_Q = 12'h0CC;
  localparam logic [11:0] REG_SYNC_WORD = 12'h0D0;
  localparam logic [11:0] REG_SYNC_LEN = 12'h0D4;
  localparam logic [11:0] REG_SLIPS = 12'h0D8;
  localparam logic [11:0] REG_SAMPLES = 12'h0DC;
  localparam logic [11:0] REG_RECORDS = 12'h0E0;
  localparam logic [11:0] REG_SMP_SCRATCH = 12'h0E4;

  // clk_ref and clk_pay registers
  localparam logic [11:0] REG_TIME_LO = 12'h100;
  localparam logic [11:0] REG_TIME_HI = 12'h104;
  localparam logic [11:0] REG_REF_SCRATCH = 12'h108;
  localparam logic [11:0] REG_DELIVERED = 12'h180;
  localparam logic [11:0] REG_PAY_LEVEL = 12'h184;
  localparam logic [11:0] REG_PAY_SCRATCH = 12'h188;

  // windows
  localparam logic [11:0] CODE_WINDOW = 12'h400;
  localparam logic [11:0] SNAP_WINDOW = 12'h800;

  // fields
  localparam logic [31:0] ID_VALUE = 32'h4F52_0001;
  localparam logic [31:0] CMD_ACQ_START = 32'h1;
  localparam logic [31:0] CMD_STOP = 32'h2;
  localparam logic [31:0] CMD_CAPTURE = 32'h4;
  localparam logic [31:0] CMD_SNAP_START = 32'h8;

  typedef enum int {
    AREA_APB,
    AREA_SMP,
    AREA_REF,
    AREA_PAY,
    AREA_UNMAPPED,
    AREA_CODE,
    AREA_SNAP
  } area_e;

  typedef struct {
    bit mapped;
    bit writable;
    bit reads_zero;
    bit moving;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_info_t;

  typedef struct {
    logic [47:0] time_count;
    logic [7:0] sequence_number;
    bit time_valid;
    bit source;
    bit inverted;
    bit slip;
    bit lock;
    logic [2:0] spare;
    logic [31:0] code_phase;
    logic [31:0] carrier_phase;
  } record_t;

  typedef struct {
    bit enabled;
    int amplitude;
    int partner;
    int delay_chips;
    logic [31:0] carrier_word;
    logic [31:0] phase_offset;
    logic [31:0] data_pattern;
    int pattern_length;
  } signal_t;

  // Address decoding

  function automatic area_e address_area(input logic [11:0] address);
    if (address < 12'h080) return AREA_APB;
    if (address < 12'h100) return AREA_SMP;
    if (address < 12'h180) return AREA_REF;
    if (address < 12'h200) return AREA_PAY;
    if (address < 12'h400) return AREA_UNMAPPED;
    if (address < 12'h800) return AREA_CODE;
    return AREA_SNAP;
  endfunction

  function automatic string area_name(input area_e area);
    case (area)
      AREA_APB: return "clk_apb";
      AREA_SMP: return "clk_smp";
      AREA_REF: return "clk_ref";
      AREA_PAY: return "clk_pay";
      AREA_CODE: return "code";
      AREA_SNAP: return "snapshot";
      default: return "unmapped";
    endcase
  endfunction

  function automatic register_info_t register_info(input logic [11:0] address, input int correlators);
    register_info_t info;
    info.mapped = 1;
    info.writable = 0;
    info.reads_zero = 0;
    info.moving = 0;
    info.reset_value = 32'h0;
    info.mask = 32'hFFFF_FFFF;

    // set access, reset value and writable bits
    case (address)
      REG_ID: info.reset_value = ID_VALUE;
      REG_STATUS: begin
        info.reset_value = 32'h7;
        info.moving = 1;
      end
      REG_ERRORS: info.moving = 1;
      REG_ERROR_ADDR: info.moving = 1;
      REG_SCRATCH: info.writable = 1;
      REG_RX_CTRL: begin
        info.writable = 1;
        info.mask = 32'h0000_0371;
      end
      REG_RX_CMD: begin
        info.writable = 1;
        info.reads_zero = 1;
        info.mask = 32'h0000_000F;
      end
      REG_RX_STATUS: info.moving = 1;
      REG_CARR_NOM: info.writable = 1;
      REG_ACQ_WINDOW: begin
        info.writable = 1;
        info.mask = 32'h07FF_03FF;
      end
      REG_ACQ_BIN_FIRST: info.writable = 1;
      REG_ACQ_BIN_STEP: info.writable = 1;
      REG_ACQ_BIN_COUNT: begin
        info.writable = 1;
        info.mask = 32'h0000_03FF;
      end
      REG_ACQ_THRESHOLD: begin
        info.writable = 1;
        info.mask = 32'h0000_00FF;
      end
      REG_ACQ_RESULT: info.moving = 1;
      REG_ACQ_PEAK: info.moving = 1;
      REG_ACQ_MEAN: info.moving = 1;
      REG_ACQ_INFO: info.reset_value = 32'(correlators);
      REG_DLL_GAIN: begin
        info.writable = 1;
        info.mask = 32'h0000_000F;
      end
      REG_CARR_GAINS: begin
        info.writable = 1;
        info.mask = 32'h00FF_FFFF;
      end
      REG_LOCK_CTRL: info.writable = 1;
      REG_TRACK_CODE: info.moving = 1;
      REG_TRACK_FREQ: info.moving = 1;
      REG_PROMPT_I: info.moving = 1;
      REG_PROMPT_Q: info.moving = 1;
      REG_SYNC_WORD: info.writable = 1;
      REG_SYNC_LEN: begin
        info.writable = 1;
        info.mask = 32'h0000_003F;
      end
      REG_SLIPS: info.moving = 1;
      REG_SAMPLES: info.moving = 1;
      REG_RECORDS: info.moving = 1;
      REG_SMP_SCRATCH: info.writable = 1;
      REG_TIME_LO: info.moving = 1;
      REG_TIME_HI: info.moving = 1;
      REG_REF_SCRATCH: info.writable = 1;
      REG_DELIVERED: info.moving = 1;
      REG_PAY_LEVEL: info.moving = 1;
      REG_PAY_SCRATCH: info.writable = 1;
      default: info.mapped = 0;
    endcase
    return info;
  endfunction

  // Error rules of an access, from the state the bench holds. ENABLE,
  // PARTNER, SNAP_BUSY and SNAP_COMPLETE are the levels in clk_smp, also for
  // an access that starts right after rst_apb_n.

  function automatic bit access_refused(
    input logic [11:0] address,
    input bit write,
    input bit rx_enable,
    input int rx_partner,
    input bit snap_complete,
    input bit snap_busy
  );
    register_info_t info;
    area_e area;
    int word;

    // reject unaligned and unmapped
    if (address[1:0] != 2'b00) return 1;
    area = address_area(address);
    if (area == AREA_UNMAPPED) return 1;

    // protect the partner in use
    if (area == AREA_CODE) begin
      word = (int'(address) - int'(CODE_WINDOW)) >> 2;
      return write && rx_enable && ((word >> 5) == rx_partner);
    end

    // allow snapshot reads only after a finished capture
    if (area == AREA_SNAP) begin
      if (write) return 1;
      return !(snap_complete && !snap_busy);
    end

    info = register_info(address, 16);
    if (!info.mapped) return 1;
    if (write && !info.writable) return 1;
    return 0;
  endfunction

  // Register file of the writable registers

  class register_model;
    logic [31:0] value [int];
    int correlators;

    function new(int correlators);
      this.correlators = correlators;
      reset_area(AREA_APB);
      reset_area(AREA_SMP);
      reset_area(AREA_REF);
      reset_area(AREA_PAY);
    endfunction

    function void reset_area(area_e area);
      register_info_t info;
      for (int address = 0; address < 'h200; address += 4) begin
        info = register_info(12'(address), correlators);
        if (info.mapped && info.writable && address_area(12'(address)) == area) begin
          value[address] = info.reset_value;
        end
      end
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      register_info_t info;
      info = register_info(address, correlators);
      if (info.writable && !info.reads_zero) begin
        value[int'(address)] = data & info.mask;
      end
    endfunction

    // expected read value; moving registers are checked elsewhere
    function logic [31:0] expected(logic [11:0] address);
      register_info_t info;
      info = register_info(address, correlators);
      if (info.reads_zero) return 32'h0;
      if (info.writable) return value[int'(address)];
      return info.reset_value;
    endfunction
  endclass

  // Records

  function automatic record_t unpack_record(input logic [63:0] beat0, input logic [63:0] beat1);
    record_t record;
    record.time_count = beat0[47:0];
    record.sequence_number = beat0[55:48];
    record.time_valid = beat0[56];
    record.source = beat0[57];
    record.inverted = beat0[58];
    record.slip = beat0[59];
    record.lock = beat0[60];
    record.spare = beat0[63:61];
    record.code_phase = beat1[31:0];
    record.carrier_phase = beat1[63:32];
    return record;
  endfunction

  function automatic string record_text(input record_t record);
    return $sformatf("seq %0d time %0d valid %0d source %0d inverted %0d slip %0d lock %0d code %08h carrier %08h",
                     record.sequence_number, record.time_count, record.time_valid, record.source,
                     record.inverted, record.slip, record.lock, record.code_phase, record.carrier_phase);
  endfunction

  // Field decoding

  function automatic int window_length(input logic [31:0] acq_window);
    int length;
    length = int'(acq_window[26:16]);
    if (length == 0 || length > CODE_CHIPS) return CODE_CHIPS;
    return length;
  endfunction

  function automatic int bin_count(input logic [31:0] count);
    if (count[9:0] == 0) return 1;
    return int'(count[9:0]);
  endfunction

  function automatic int periods_per_bin(input int length, input int correlators);
    return (length + correlators - 1) / correlators;
  endfunction

  function automatic int sync_length(input logic [31:0] length);
    if (length[5:0] == 0 || length[5:0] > 32) return 32;
    return int'(length[5:0]);
  endfunction

  // Integer helpers

  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint floor_mod(input longint a, input longint b);
    return a - floor_div(a, b) * b;
  endfunction

  function automatic longint signed32(input logic [31:0] value);
    return longint'($signed(value));
  endfunction

  // NCO table, 31 cos and 31 sin with halves rounded away from zero

  function automatic int round_away(input real value);
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int table_cos(input int index);
    return round_away(31.0 * $cos(2.0 * 3.14159265358979 * real'(index) / 256.0));
  endfunction

  function automatic int table_sin(input int index);
    return round_away(31.0 * $sin(2.0 * 3.14159265358979 * real'(index) / 256.0));
  endfunction

  // Code book, eight partners of 32 words

  class code_book;
    logic [31:0] words [256];

    function void randomize_codes(int seed);
      int state;
      state = seed;
      for (int w = 0; w < 256; w++) begin
        words[w] = $random(state);
      end
    endfunction

    // chip value, +1 for bit 0 and -1 for bit 1; the code length is a power of two, so the mask wraps as floor_mod would
    function int chip(int partner, int index);
      int wrapped;
      wrapped = index & (CODE_CHIPS - 1);
      return words[partner * 32 + (wrapped >> 5)][wrapped & 31] ? -1 : 1;
    endfunction
  endclass

  // Beat signal at the sample port

  class beat_source;
    real cosine [4096];

    function new();
      for (int i = 0; i < 4096; i++) begin
        cosine[i] = $cos(2.0 * 3.14159265358979 * real'(i) / 4096.0);
      end
    endfunction

    // received chip count of the pair on the port in a cycle, which the next edge takes, so that the
    // code reaches the baseband delay_chips and one cycle behind the local epoch
    // The source is called twice in every cycle, so the powers of two divide by shifts, which round down as floor_div.
    function longint received_chip(signal_t signal, longint cycle);
      return ((cycle + FRONT_END_LATENCY) >>> $clog2(CYCLES_PER_CHIP)) - longint'(signal.delay_chips);
    endfunction

    function int data_sign(signal_t signal, longint cycle);
      longint symbol;
      int bit_index;
      symbol = received_chip(signal, cycle) >>> $clog2(CODE_CHIPS);
      bit_index = int'(floor_mod(symbol, signal.pattern_length));
      return signal.data_pattern[bit_index] ? -1 : 1;
    endfunction

    // noiseless sample, half 0 or 1 within the pair of the cycle
    function int sample(signal_t signal, code_book codes, longint cycle, int half);
      logic [63:0] phase;
      int sign;
      real value;
      if (!signal.enabled || cycle < 0) return 0;
      sign = codes.chip(signal.partner, int'(received_chip(signal, cycle) & (CODE_CHIPS - 1)));
      sign = sign * data_sign(signal, cycle);
      phase = 64'(signal.carrier_word) * 64'(2 * cycle + half) + 64'(signal.phase_offset);
      value = real'(signal.amplitude * sign) * cosine[phase[31:20]];
      return round_away(value);
    endfunction
  endclass

  // Expected records and their delivery

  typedef struct {
    int id;
    bit source;
    real issue_ns;
    real end_ns;
    int sequence_expect;
    bit time_known;
    longint time_low;
    longint time_high;
    int valid_expect;
    int lock_expect;
    bit optional;
    bit delivered;
  } expected_record_t;

  class link_model;
    expected_record_t expected [$];
    int first_open;
    int errors;
    int delivered_count;
    real gap_until_ns;
    bit have_last;
    logic [7:0] last_sequence;
    string last_error;

    function new();
      first_open = 0;
      errors = 0;
      delivered_count = 0;
      gap_until_ns = 0.0;
      have_last = 0;
    endfunction

    function int add(expected_record_t record);
      record.id = expected.size();
      record.delivered = 0;
      expected.push_back(record);
      return record.id;
    endfunction

    // a disruption lets every record not yet delivered be lost
    function void release_before(real time_ns);
      for (int i = first_open; i < expected.size(); i++) begin
        if (!expected[i].delivered && expected[i].issue_ns <= time_ns) begin
          expected[i].optional = 1;
        end
      end
      gap_until_ns = $realtime + 5000.0;
    endfunction

    // records issued after a time may not have been committed
    function void release_after(real time_ns);
      for (int i = first_open; i < expected.size(); i++) begin
        if (!expected[i].delivered && expected[i].issue_ns >= time_ns) begin
          expected[i].optional = 1;
        end
      end
      gap_until_ns = $realtime + 5000.0;
    endfunction

    function bit fits(expected_record_t entry, record_t record, output string why);
      why = "";
      if (record.source != entry.source) begin
        why = "source";
        return 0;
      end
      if (entry.sequence_expect >= 0 && record.sequence_number != 8'(entry.sequence_expect)) begin
        why = $sformatf("sequence %0d, expected %0d", record.sequence_number, entry.sequence_expect);
        return 0;
      end
      if (entry.valid_expect >= 0 && record.time_valid != entry.valid_expect[0]) begin
        why = $sformatf("time valid %0d, expected %0d", record.time_valid, entry.valid_expect);
        return 0;
      end
      if (entry.time_known && record.time_valid &&
          (longint'(record.time_count) < entry.time_low || longint'(record.time_count) > entry.time_high)) begin
        why = $sformatf("time %0d outside %0d to %0d", record.time_count, entry.time_low, entry.time_high);
        return 0;
      end
      if (entry.lock_expect >= 0 && record.lock != entry.lock_expect[0]) begin
        why = $sformatf("lock %0d, expected %0d", record.lock, entry.lock_expect);
        return 0;
      end
      return 1;
    endfunction

    // match a delivered command record with the oldest open entry that fits, or that has its sequence number
    function bit accept(record_t record, output int matched);
      string why;
      bit good;
      matched = -1;
      last_error = "no capture outstanding";
      for (int i = first_open; i < expected.size(); i++) begin
        if (expected[i].delivered) continue;
        good = fits(expected[i], record, why);
        if (good || (!expected[i].optional && expected[i].sequence_expect >= 0 && record.source == expected[i].source &&
                     record.sequence_number == 8'(expected[i].sequence_expect))) begin
          for (int j = first_open; j < i; j++) begin
            if (!expected[j].delivered && !expected[j].optional) begin
              good = 0;
              why = $sformatf("capture %0d lost before capture %0d", j, i);
            end
          end
          if (i > first_open) gap_until_ns = $realtime + 1.0;
          expected[i].delivered = 1;
          first_open = i + 1;
          matched = i;
          last_error = $sformatf("capture %0d: %s", i, why);
          return good;
        end
        last_error = $sformatf("capture %0d issued at %0.1f ns: %s", i, expected[i].issue_ns, why);
        if (!expected[i].optional) break;
      end
      return 0;
    endfunction

    // sequence numbers step by one unless captures may have been lost
    function bit sequence_ok(record_t record);
      logic [7:0] step;
      bit ok;
      ok = 1;
      if (have_last && $realtime > gap_until_ns) begin
        step = record.sequence_number - last_sequence;
        ok = (step == 8'd1);
      end
      last_sequence = record.sequence_number;
      have_last = 1;
      return ok;
    endfunction

    function int missing();
      int count;
      count = 0;
      for (int i = 0; i < expected.size(); i++) begin
        if (!expected[i].delivered && !expected[i].optional) count++;
      end
      return count;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int i = first_open; i < expected.size(); i++) begin
        if (!expected[i].delivered) count++;
      end
      return count;
    endfunction
  endclass

endpackage
