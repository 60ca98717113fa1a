  // Stop-detection windows

  // Watchers, sources and edge counts

  localparam int WATCH_APB_SMP = 0;
  localparam int WATCH_APB_REF = 1;
  localparam int WATCH_APB_PAY = 2;
  localparam int WATCH_SMP_APB = 3;
  localparam int WATCH_REF_APB = 4;
  localparam int WATCH_PAY_APB = 5;
  localparam int WATCH_FIFO_PAY = 6;
  localparam int WATCH_FIFO_SMP = 7;
  localparam int WATCH_TIME = 8;
  localparam int WATCHERS = 9;
  localparam int SOURCE_TIME = 4;

  localparam int EVENT_FLAG = 0;
  localparam int EVENT_RESET = 1;

  localparam int OUTCOME_ANY = 0;
  localparam int OUTCOME_UNSEEN = 1;
  localparam int OUTCOME_SEEN = 2;

  area_e watcher_clock [WATCHERS] = '{AREA_APB, AREA_APB, AREA_APB, AREA_SMP, AREA_REF, AREA_PAY, AREA_SMP, AREA_PAY, AREA_SMP};
  area_e watcher_peer [WATCHERS] = '{AREA_SMP, AREA_REF, AREA_PAY, AREA_APB, AREA_APB, AREA_APB, AREA_PAY, AREA_SMP, AREA_REF};
  int watcher_source [WATCHERS] = '{1, 2, 3, 0, 0, 0, 3, 1, SOURCE_TIME};
  int watcher_limit [WATCHERS] = '{9, 11, 11, 41, 21, 25, 21, 11, 6};

  string watcher_text [WATCHERS] = '{
    "clk_apb half of the clk_smp bridge", "clk_apb half of the clk_ref bridge", "clk_apb half of the clk_pay bridge",
    "clk_smp half of the clk_smp bridge", "clk_ref half of the clk_ref bridge", "clk_pay half of the clk_pay bridge",
    "clk_smp half of the record FIFO", "clk_pay half of the record FIFO", "time count receiver"};

  // the clk_apb half and the far half of each bridge
  function automatic int near_watcher(input area_e area);
    return (area == AREA_SMP) ? WATCH_APB_SMP : (area == AREA_REF) ? WATCH_APB_REF : WATCH_APB_PAY;
  endfunction

  function automatic int far_watcher(input area_e area);
    return (area == AREA_SMP) ? WATCH_SMP_APB : (area == AREA_REF) ? WATCH_REF_APB : WATCH_PAY_APB;
  endfunction

  function automatic int closed_bit(input area_e area);
    return (area == AREA_SMP) ? 0 : (area == AREA_REF) ? 1 : 2;
  endfunction

  function automatic string pick(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  // heartbeat level after a number of rising edges since the reset port rose
  function automatic longint beat_level(input longint edges);
    return (edges >= 16) ? ((edges / 8 - 1) % 2) : 0;
  endfunction

  // Clock grid

  real last_toggle_ns [4];
  real last_rise_ns [4];

  always @(posedge clk_apb) begin
    last_toggle_ns[int'(AREA_APB)] = $realtime;
    last_rise_ns[int'(AREA_APB)] = $realtime;
  end

  always @(negedge clk_apb) last_toggle_ns[int'(AREA_APB)] = $realtime;

  always @(posedge clk_smp) begin
    last_toggle_ns[int'(AREA_SMP)] = $realtime;
    last_rise_ns[int'(AREA_SMP)] = $realtime;
  end

  always @(negedge clk_smp) last_toggle_ns[int'(AREA_SMP)] = $realtime;

  always @(posedge clk_ref) begin
    last_toggle_ns[int'(AREA_REF)] = $realtime;
    last_rise_ns[int'(AREA_REF)] = $realtime;
    ref_last_edge_ns = $realtime;
  end

  always @(negedge clk_ref) begin
    last_toggle_ns[int'(AREA_REF)] = $realtime;
    ref_last_edge_ns = $realtime;
  end

  always @(posedge clk_pay) begin
    last_toggle_ns[int'(AREA_PAY)] = $realtime;
    last_rise_ns[int'(AREA_PAY)] = $realtime;
  end

  always @(negedge clk_pay) last_toggle_ns[int'(AREA_PAY)] = $realtime;

  function automatic real half_of(input area_e area);
    case (area)
      AREA_SMP: return smp_half_ns;
      AREA_REF: return ref_half_ns;
      AREA_PAY: return pay_half_ns;
      default: return apb_half_ns;
    endcase
  endfunction

  function automatic longint to_ps(input real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic bit clock_level(input area_e area);
    case (area)
      AREA_SMP: return clk_smp;
      AREA_REF: return clk_ref;
      AREA_PAY: return clk_pay;
      default: return clk_apb;
    endcase
  endfunction

  // first toggle slot of a clock's grid strictly after a time, whether or not the clock runs
  function automatic real next_slot(input area_e area, input real after_ns);
    longint anchor;
    longint half;
    anchor = to_ps(last_toggle_ns[int'(area)]);
    half = to_ps(half_of(area));
    return real'(anchor + (floor_div(to_ps(after_ns) - anchor, half) + 1) * half) / 1000.0;
  endfunction

  // n-th rising edge after now of a clock that keeps running
  function automatic real future_rise(input area_e area, input int rises);
    longint anchor;
    longint period;
    anchor = to_ps(last_rise_ns[int'(area)]);
    period = 2 * to_ps(half_of(area));
    return real'(anchor + (floor_div(to_ps($realtime) - anchor, period) + longint'(rises)) * period) / 1000.0;
  endfunction

  // rising edges of a running clock in (from_ns, to_ns]
  function automatic int rises_between(input area_e area, input real from_ns, input real to_ns);
    longint anchor;
    longint period;
    anchor = to_ps(last_rise_ns[int'(area)]);
    period = 2 * to_ps(half_of(area));
    return int'(floor_div(to_ps(to_ns) - anchor, period) - floor_div(to_ps(from_ns) - anchor, period));
  endfunction

  // a rising edge of a running clock within a margin of a time
  function automatic bit rise_near(input area_e area, input real at_ns, input real margin_ns);
    longint anchor;
    longint period;
    longint offset;
    anchor = to_ps(last_rise_ns[int'(area)]);
    period = 2 * to_ps(half_of(area));
    offset = floor_mod(to_ps(at_ns) - anchor, period);
    return offset < to_ps(margin_ns) || period - offset < to_ps(margin_ns);
  endfunction

  task automatic wait_rise(input area_e area);
    case (area)
      AREA_SMP: @(posedge clk_smp);
      AREA_REF: @(posedge clk_ref);
      AREA_PAY: @(posedge clk_pay);
      default: @(posedge clk_apb);
    endcase
  endtask

  // hold a clock for a whole number of half periods; the caller starts between two slots
  task automatic pause_clock(input area_e area, input int halves);
    set_stop(area, 1);
    wait_ns(halves * half_of(area));
    set_stop(area, 0);
  endtask

  // restart a held clock so that its n-th rising edge falls inside (low_ns, high_ns)
  task automatic restart_for_rise(input area_e area, input int rises, input real low_ns, input real high_ns,
                                  output bit placed);
    real half;
    real target;
    real first_slot;
    half = half_of(area);
    target = next_slot(area, low_ns + 1.0);
    first_slot = target - (clock_level(area) ? half : 0.0) - real'(rises - 1) * 2.0 * half;
    placed = (target < high_ns - 1.0) && (first_slot - 0.5 * half > $realtime);
    if (!placed) return;
    wait_ns(first_slot - 0.5 * half - $realtime);
    set_stop(area, 0);
  endtask

  // APB port of the window trials

  // Every APB access of the trials runs in this one process, so that the access tasks are compiled once.
  localparam int PORT_ACCESS = 0;
  localparam int PORT_CAPTURE = 1;
  localparam int PORT_BRIDGES = 2;
  localparam int PORT_FIFO = 3;
  localparam int PORT_OPEN_READ = 4;

  event port_requested;
  event port_done;
  bit port_pending = 0;
  int request_kind;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int request_bound;
  logic [31:0] reply_data;
  bit reply_error;
  int reply_cycles;
  real reply_setup_ns;
  bit reply_accepted;

  initial forever begin
    int waited;
    while (!port_pending) @(port_requested);
    case (request_kind)
      PORT_ACCESS: access(request_write, request_address, request_data, reply_data, reply_error, reply_cycles);
      PORT_CAPTURE: capture_command(reply_accepted);
      PORT_BRIDGES: wait_bridges_open(request_bound);
      PORT_FIFO: wait_fifo_open(request_bound);
      default: read_when_open(request_address, request_bound, reply_data, waited);
    endcase
    reply_setup_ns = apb.setup_ns;
    port_pending = 0;
    -> port_done;
  end

  task automatic port_request(input int kind, input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int bound);
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_bound = bound;
    port_pending = 1;
    -> port_requested;
    while (port_pending) @(port_done);
  endtask

  task automatic port_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, output int cycles);
    port_request(PORT_ACCESS, write, address, data, 0);
    read_data = reply_data;
    error = reply_error;
    cycles = reply_cycles;
  endtask

  task automatic port_read(input logic [11:0] address, output logic [31:0] data);
    port_request(PORT_ACCESS, 0, address, 32'h0, 0);
    data = reply_data;
    check(!reply_error, $sformatf("read of %03h ended with PSLVERR", address));
  endtask

  task automatic port_read_when_open(input logic [11:0] address, input int bound, output logic [31:0] data, output int waited);
    port_request(PORT_OPEN_READ, 0, address, 32'h0, bound);
    data = reply_data;
    waited = 0;
  endtask

  // a CAPTURE write, as the record model takes it; accepted when it ended without PSLVERR
  task automatic port_capture(output bit accepted);
    port_request(PORT_CAPTURE, 1, REG_RX_CMD, CMD_CAPTURE, 0);
    accepted = reply_accepted;
  endtask

  task automatic port_captures(input int count);
    bit accepted;
    repeat (count) begin
      port_capture(accepted);
      wait_apb($urandom_range(1, 6));
    end
  endtask

  task automatic port_bridges_open(input int bound);
    port_request(PORT_BRIDGES, 0, 12'h0, 32'h0, bound);
  endtask

  task automatic port_fifo_open(input int bound);
    port_request(PORT_FIFO, 0, 12'h0, 32'h0, bound);
  endtask

  // Model of the detection rule

  longint domain_edges [4];
  longint source_value [5];
  longint source_previous [5];
  real source_change_ns [5];

  longint watch_stage1 [WATCHERS];
  longint watch_stage2 [WATCHERS];
  longint watch_seen [WATCHERS];
  int watch_since [WATCHERS];
  bit watch_flag [WATCHERS];
  int watch_changes [WATCHERS];
  bit time_valid_model;

  typedef struct {
    real at_ns;
    int kind;
    int index;
    bit level;
  } watch_event_t;

  typedef struct {
    real at_ns;
    longint seen;
    bit valid;
  } time_state_t;

  watch_event_t watch_events [$];
  time_state_t time_states [$];

  function automatic void log_event(input int kind, input int index, input bit level);
    watch_event_t entry;
    entry.at_ns = $realtime;
    entry.kind = kind;
    entry.index = index;
    entry.level = level;
    watch_events.push_back(entry);
  endfunction

  function automatic void log_time_state();
    time_state_t entry;
    entry.at_ns = $realtime;
    entry.seen = watch_seen[WATCH_TIME];
    entry.valid = time_valid_model;
    time_states.push_back(entry);
  endfunction

  function automatic void set_source(input int source, input longint value);
    if (value == source_value[source]) return;
    source_previous[source] = source_value[source];
    source_value[source] = value;
    source_change_ns[source] = $realtime;
  endfunction

  // the first stage takes the value from before a change in the same instant
  function automatic longint source_before(input int source);
    return (source_change_ns[source] < $realtime) ? source_value[source] : source_previous[source];
  endfunction

  function automatic void watch_reset(input int watcher);
    watch_stage1[watcher] = 0;
    watch_stage2[watcher] = 0;
    watch_seen[watcher] = 0;
    watch_since[watcher] = 0;
    watch_changes[watcher] = 0;
    if (watch_flag[watcher]) log_event(EVENT_FLAG, watcher, 0);
    watch_flag[watcher] = 0;
    if (watcher == WATCH_TIME) begin
      time_valid_model = 0;
      log_time_state();
    end
  endfunction

  // a watcher takes the level of its first edge as its start and detects from edge 4 on; the time count's
  // receiver has no such start
  function automatic void watch_step(input int watcher, input longint edge_number);
    bit detect;
    bit valid;
    detect = (watch_stage2[watcher] != watch_seen[watcher]) && (watcher == WATCH_TIME || edge_number >= 4);
    watch_seen[watcher] = watch_stage2[watcher];
    watch_stage2[watcher] = watch_stage1[watcher];
    watch_stage1[watcher] = source_before(watcher_source[watcher]);
    if (detect) begin
      watch_since[watcher] = 0;
      if (watch_flag[watcher]) begin
        watch_flag[watcher] = 0;
        watch_changes[watcher] = 0;
        log_event(EVENT_FLAG, watcher, 0);
      end else begin
        watch_changes[watcher]++;
      end
    end else begin
      watch_since[watcher]++;
      if (watch_since[watcher] >= watcher_limit[watcher] && !watch_flag[watcher]) begin
        watch_flag[watcher] = 1;
        log_event(EVENT_FLAG, watcher, 1);
      end
    end

    // TIME_VALID: changed within the time-out and twice since last seen stopped
    if (watcher == WATCH_TIME) begin
      valid = !watch_flag[watcher] && watch_changes[watcher] >= 2;
      if (detect || valid != time_valid_model) begin
        time_valid_model = valid;
        log_time_state();
      end
    end
  endfunction

  function automatic void domain_reset(input area_e area);
    domain_edges[int'(area)] = 0;
    set_source(int'(area), 0);
    if (area == AREA_REF) set_source(SOURCE_TIME, 0);
    for (int w = 0; w < WATCHERS; w++) begin
      if (watcher_clock[w] == area) watch_reset(w);
    end
  endfunction

  function automatic void domain_step(input area_e area);
    longint edges;
    domain_edges[int'(area)]++;
    edges = domain_edges[int'(area)];
    set_source(int'(area), beat_level(edges));
    if (area == AREA_REF) set_source(SOURCE_TIME, (edges >= 10) ? edges - 9 : 0);
    if (edges < 9) return;
    for (int w = 0; w < WATCHERS; w++) begin
      if (watcher_clock[w] == area) watch_step(w, edges - 8);
    end
  endfunction

  // Each clk_apb rise is traced with the edge count it leaves. A reset that falls while clk_apb is high is no rise.
  bit apb_low_seen = 0;
  real trace_rise_ns [$];
  longint trace_rise_count [$];

  always @(negedge clk_apb) apb_low_seen = 1;

  always @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) domain_reset(AREA_APB);
    else domain_step(AREA_APB);
    if (clk_apb && apb_low_seen) begin
      trace_rise_ns.push_back($realtime);
      trace_rise_count.push_back(domain_edges[int'(AREA_APB)]);
      apb_low_seen = 0;
    end
  end

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) domain_reset(AREA_SMP);
    else domain_step(AREA_SMP);
  end

  always @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) domain_reset(AREA_REF);
    else domain_step(AREA_REF);
  end

  always @(posedge clk_pay or negedge rst_pay_n) begin
    if (!rst_pay_n) domain_reset(AREA_PAY);
    else domain_step(AREA_PAY);
  end

  always @(negedge rst_apb_n) log_event(EVENT_RESET, int'(AREA_APB), 0);
  always @(posedge rst_apb_n) log_event(EVENT_RESET, int'(AREA_APB), 1);
  always @(negedge rst_smp_n) log_event(EVENT_RESET, int'(AREA_SMP), 0);
  always @(posedge rst_smp_n) log_event(EVENT_RESET, int'(AREA_SMP), 1);
  always @(negedge rst_ref_n) log_event(EVENT_RESET, int'(AREA_REF), 0);
  always @(posedge rst_ref_n) log_event(EVENT_RESET, int'(AREA_REF), 1);
  always @(negedge rst_pay_n) log_event(EVENT_RESET, int'(AREA_PAY), 0);
  always @(posedge rst_pay_n) log_event(EVENT_RESET, int'(AREA_PAY), 1);

  initial begin
    for (int s = 0; s < 5; s++) begin
      source_value[s] = 0;
      source_previous[s] = 0;
      source_change_ns[s] = 0.0;
    end
    for (int a = 0; a < 4; a++) begin
      domain_edges[a] = 0;
      last_toggle_ns[a] = 0.0;
      last_rise_ns[a] = 0.0;
    end
    for (int w = 0; w < WATCHERS; w++) begin
      watch_stage1[w] = 0;
      watch_stage2[w] = 0;
      watch_seen[w] = 0;
      watch_since[w] = 0;
      watch_flag[w] = 0;
      watch_changes[w] = 0;
    end
    time_valid_model = 0;
  end

  // first rise of a watcher's flag inside [from_ns, to_ns], or a negative time
  function automatic real flag_rise(input int watcher, input real from_ns, input real to_ns);
    foreach (watch_events[i]) begin
      if (watch_events[i].kind == EVENT_FLAG && watch_events[i].index == watcher && watch_events[i].level &&
          watch_events[i].at_ns >= from_ns && watch_events[i].at_ns <= to_ns) return watch_events[i].at_ns;
    end
    return -1.0;
  endfunction

  // first fall of a watcher's flag at or after a time, or a negative time
  function automatic real flag_fall(input int watcher, input real from_ns);
    foreach (watch_events[i]) begin
      if (watch_events[i].kind == EVENT_FLAG && watch_events[i].index == watcher && !watch_events[i].level &&
          watch_events[i].at_ns >= from_ns) return watch_events[i].at_ns;
    end
    return -1.0;
  endfunction

  // how a pause of the peer's clock falls against a watcher's bounds: 0 never, 1 by phase, 2 always seen
  function automatic int pause_class(input int watcher, input real pause_ns);
    real peer_period;
    real watcher_period;
    real interval;
    int limit;
    peer_period = 2.0 * half_of(watcher_peer[watcher]);
    watcher_period = 2.0 * half_of(watcher_clock[watcher]);
    interval = (watcher == WATCH_TIME) ? peer_period : 8.0 * peer_period;
    limit = watcher_limit[watcher];
    if (interval + pause_ns <= real'(limit) * watcher_period + 0.001) return 0;
    if (interval + pause_ns >= real'(limit + 1) * watcher_period - 0.001) return 2;
    return 1;
  endfunction

  function automatic string bound_text(input int kind);
    return pick(kind == 0, "inside the never bound", pick(kind == 2, "inside the always bound", "between the bounds"));
  endfunction

  // pauses one watcher cycle inside each bound, in whole half periods of the peer
  function automatic int never_halves(input int watcher);
    real peer_period;
    real watcher_period;
    real interval;
    peer_period = 2.0 * half_of(watcher_peer[watcher]);
    watcher_period = 2.0 * half_of(watcher_clock[watcher]);
    interval = (watcher == WATCH_TIME) ? peer_period : 8.0 * peer_period;
    return int'($floor((real'(watcher_limit[watcher] - 1) * watcher_period - interval) / (0.5 * peer_period) + 0.001));
  endfunction

  function automatic int always_halves(input int watcher);
    real peer_period;
    real watcher_period;
    real interval;
    peer_period = 2.0 * half_of(watcher_peer[watcher]);
    watcher_period = 2.0 * half_of(watcher_clock[watcher]);
    interval = (watcher == WATCH_TIME) ? peer_period : 8.0 * peer_period;
    return int'($ceil((real'(watcher_limit[watcher] + 2) * watcher_period - interval) / (0.5 * peer_period) - 0.001));
  endfunction

  // Bridge closure from the model

  // time since which the crossing-reset input of a bridge has been high at a time, negative while low;
  // the input is low while either reset port is low or either half's stop flag is up
  function automatic real bridge_high_since(input area_e area, input real at_ns);
    bit low [4];
    bit now_low;
    bit was_low;
    real since;
    for (int i = 0; i < 4; i++) low[i] = (i >= 2);
    was_low = 1;
    since = 0.0;
    for (int i = 0; i < watch_events.size(); i++) begin
      if (watch_events[i].at_ns > at_ns) break;
      if (watch_events[i].kind == EVENT_FLAG && watch_events[i].index == near_watcher(area)) low[0] = watch_events[i].level;
      if (watch_events[i].kind == EVENT_FLAG && watch_events[i].index == far_watcher(area)) low[1] = watch_events[i].level;
      if (watch_events[i].kind == EVENT_RESET && watch_events[i].index == int'(AREA_APB)) low[2] = !watch_events[i].level;
      if (watch_events[i].kind == EVENT_RESET && watch_events[i].index == int'(area)) low[3] = !watch_events[i].level;
      now_low = low[0] || low[1] || low[2] || low[3];
      if (was_low && !now_low) since = watch_events[i].at_ns;
      was_low = now_low;
    end
    return was_low ? -1.0 : since;
  endfunction

  // Trial trace: clk_apb edges, STATUS reads and bridged accesses

  typedef struct {
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    bit error;
    int cycles;
    real setup_ns;
  } window_access_t;

  window_access_t trace_accesses [$];
  real trace_start_ns;


  function automatic void trace_start();
    trace_rise_ns.delete();
    trace_rise_count.delete();
    trace_accesses.delete();
    trace_start_ns = $realtime;
  endfunction

  // the last clk_apb rising edge before a time
  function automatic int rise_before(input real at_ns);
    for (int i = trace_rise_ns.size() - 1; i >= 0; i--) begin
      if (trace_rise_ns[i] < at_ns) return i;
    end
    return -1;
  endfunction

  // the clk_apb half after a traced edge: closed until the eighth edge after the input went high
  function automatic bit closed_after(input area_e area, input int index);
    real since;
    int count;
    if (index < 0 || index >= trace_rise_ns.size()) return 0;
    since = bridge_high_since(area, trace_rise_ns[index]);
    if (since < 0.0) return 1;
    if (since < trace_start_ns) return 0;
    count = 0;
    for (int i = index; i >= 0 && trace_rise_ns[i] > since; i--) count++;
    return count < 8;
  endfunction

  task automatic trace_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int cycles);
    window_access_t entry;
    port_access(write, address, data, read_data, error, cycles);
    entry.address = address;
    entry.write = write;
    entry.data = write ? data : read_data;
    entry.error = error;
    entry.cycles = cycles;
    entry.setup_ns = reply_setup_ns;
    trace_accesses.push_back(entry);
  endtask

  task automatic trace_status();
    logic [31:0] data;
    bit error;
    int cycles;
    trace_access(0, REG_STATUS, 32'h0, data, error, cycles);
  endtask

  // judge every traced STATUS read and bridged access against the model's closures
  task automatic judge_trace(input string where, output int refused);
    area_e areas [3];
    int first;
    int first_closed;
    bit closed_first;
    bit closed_next;
    int judged;
    int edges;
    bit closed [$];
    areas = '{AREA_SMP, AREA_REF, AREA_PAY};
    refused = 0;
    judged = 0;

    // each bridge's state after every traced edge, and one past the last
    edges = trace_rise_ns.size();
    foreach (areas[a]) begin
      for (int e = 0; e <= edges; e++) closed.push_back(closed_after(areas[a], e));
    end
    foreach (trace_accesses[i]) begin
      first = rise_before(trace_accesses[i].setup_ns);
      refused += trace_accesses[i].error;
      if (trace_accesses[i].address == REG_STATUS) begin
        check(!trace_accesses[i].error, $sformatf("%s: STATUS read ended with PSLVERR", where));
        foreach (areas[a]) begin
          closed_first = (first >= 0) && closed[a * (edges + 1) + first];
          closed_next = (first + 1 <= edges) && closed[a * (edges + 1) + first + 1];
          if (closed_first != closed_next) continue;
          judged++;
          check(trace_accesses[i].data[closed_bit(areas[a])] == closed_first,
                $sformatf("%s: STATUS %08h at %0.1f ns, the %s bridge should read %s", where, trace_accesses[i].data,
                          trace_accesses[i].setup_ns, area_name(areas[a]), pick(closed_first, "closed", "open")));
        end
      end else if (address_area(trace_accesses[i].address) inside {AREA_SMP, AREA_REF, AREA_PAY}) begin
        first_closed = -1;
        for (int k = 0; k < trace_accesses[i].cycles && first_closed < 0 && first + k <= edges; k++) begin
          if (first + k >= 0 && closed[closed_bit(address_area(trace_accesses[i].address)) * (edges + 1) + first + k]) first_closed = k;
        end
        if (first_closed < 0) begin
          judged++;
          check(!trace_accesses[i].error, $sformatf("%s: access to %03h set up at %0.1f ns ended with PSLVERR, bridge open",
                                                    where, trace_accesses[i].address, trace_accesses[i].setup_ns));
        end else if (first_closed <= trace_accesses[i].cycles - 2) begin
          judged++;
          check(trace_accesses[i].error && trace_accesses[i].cycles <= first_closed + 2 && trace_accesses[i].cycles >= 2,
                $sformatf("%s: access to %03h set up at %0.1f ns ended in cycle %0d, error %0d, bridge closed from cycle %0d",
                          where, trace_accesses[i].address, trace_accesses[i].setup_ns, trace_accesses[i].cycles,
                          trace_accesses[i].error, first_closed));
        end
      end
    end
    check(judged > 0, $sformatf("%s: nothing judged", where));
  endtask

  // Outcome of a pause against the bounds

  task automatic check_bounds(input area_e peer, input real pause_ns, input real from_ns, input int target, input int wanted);
    int kind;
    bit seen;
    for (int w = 0; w < WATCHERS; w++) begin
      if (watcher_peer[w] != peer || watcher_clock[w] == peer) continue;
      kind = pause_class(w, pause_ns);
      seen = flag_rise(w, from_ns, $realtime) >= 0.0;
      if (kind == 0) check(!seen, $sformatf("pause of %0.1f ns, inside the never bound, seen by the %s", pause_ns, watcher_text[w]));
      if (kind == 2) check(seen, $sformatf("pause of %0.1f ns, inside the always bound, not seen by the %s", pause_ns, watcher_text[w]));
      if (kind == 1 && w == target && wanted != OUTCOME_ANY) begin
        check(seen == (wanted == OUTCOME_SEEN), $sformatf("pause of %0.1f ns placed to be %s by the %s",
                                                         pause_ns, pick(wanted == OUTCOME_SEEN, "seen", "unseen"), watcher_text[w]));
      end
    end
  endtask

  // Quiet state between trials

  task automatic window_settle();
    bit accepted;
    port_bridges_open(60);
    port_fifo_open(80);
    if (link.outstanding() > 0) begin
      ready_mode = 0;
      port_captures(1);
      wait_drained(20000.0);
    end
    check(link.missing() == 0, $sformatf("%0d captures never delivered before a window trial", link.missing()));
  endtask

  // load three records into the FIFO with rec_ready low: one in the link's output register, two in the rec memory
  task automatic load_fifo();
    logic [31:0] status;
    logic [31:0] level;
    ready_mode = 1;
    port_captures(3);
    wait_ns(1500.0);
    port_read(REG_RX_STATUS, status);
    port_read(REG_PAY_LEVEL, level);
    check(status[14:8] == 7'd2 && level == 32'd2,
          $sformatf("FIFO_LEVEL %0d and PAY_LEVEL %0d with three records held, expected 2", status[14:8], level));
  endtask

  // after a trial: the held records were all kept, or all but the one in the output register discarded
  task automatic check_fifo_outcome(input string where, input bit discarded, input int delivered_before,
                                    input logic [31:0] records_before);
    logic [31:0] status;
    logic [31:0] level;
    logic [31:0] records;
    if (discarded) begin
      link.release_before($realtime);
      fifo_settle_ns = 1.0e12;
      last_disruption_ns = $realtime;
    end
    port_fifo_open(80);
    port_read(REG_RX_STATUS, status);
    port_read(REG_PAY_LEVEL, level);
    port_read(REG_RECORDS, records);
    check(status[14:8] == (discarded ? 7'd0 : 7'd2) && level == (discarded ? 32'd0 : 32'd2),
          $sformatf("%s: FIFO_LEVEL %0d, PAY_LEVEL %0d, expected %0d", where, status[14:8], level, discarded ? 0 : 2));
    check(records == records_before, $sformatf("%s: RECORDS %08h, was %08h", where, records, records_before));
    ready_mode = 0;
    wait_ns(2000.0);
    check(delivered.size() - delivered_before == (discarded ? 1 : 3),
          $sformatf("%s: %0d of three held records delivered, expected %0d", where, delivered.size() - delivered_before,
                    discarded ? 1 : 3));
    $display("[%0t] %s: held records %s", $realtime, where, pick(discarded, "discarded but the output register's", "all kept"));
  endtask

  // Pause of a far clock, seen by a clk_apb half, a FIFO half or the time count receiver

  task automatic peer_trial(input int watcher, input int halves, input int wanted);
    area_e peer;
    area_e watcher_area;
    real pause_ns;
    real change_ns;
    real start_ns;
    bit fifo_loaded;
    bit resumed;
    bit discarded;
    bit error;
    int cycles;
    int refused;
    int tries;
    int delivered_before;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] records_before;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    string where;

    peer = watcher_peer[watcher];
    watcher_area = watcher_clock[watcher];
    pause_ns = real'(halves) * half_of(peer);
    where = $sformatf("%s paused %0.1f ns for the %s", area_name(peer), pause_ns, watcher_text[watcher]);
    fifo_loaded = (peer == AREA_SMP || peer == AREA_PAY);
    window_settle();
    if (fifo_loaded) load_fifo();
    port_read(REG_ERRORS, errors_before);
    port_read(REG_RECORDS, records_before);
    delivered_before = delivered.size();
    old_value = registers.expected(scratch_of(peer));
    new_value = $urandom();
    trace_start();

    // find a heartbeat change of the peer whose phase gives the wanted outcome
    tries = 0;
    forever begin
      wait_rise(peer);
      wait_ns(0.5 * half_of(peer));
      if (domain_edges[int'(peer)] < 16 || domain_edges[int'(peer)] % 8 != 0) continue;
      change_ns = last_rise_ns[int'(peer)];
      tries++;
      if (wanted == OUTCOME_ANY || tries > 400) break;
      // a peer whose period divides the watcher's keeps a few phases only; shift it by half a period now and then
      if (tries % 16 == 0) pause_clock(peer, 1);
      if (tries % 16 == 0) continue;
      if (rise_near(watcher_area, change_ns, 1.0) || rise_near(watcher_area, change_ns + 16.0 * half_of(peer) + pause_ns, 1.0)) continue;
      if ((rises_between(watcher_area, change_ns, change_ns + 16.0 * half_of(peer) + pause_ns) >= watcher_limit[watcher] + 1) ==
          (wanted == OUTCOME_SEEN)) break;
    end
    check(tries <= 400, $sformatf("%s: no heartbeat phase found for the wanted outcome", where));

    // pause, and poll STATUS through it; a bridged write starts once the clock runs again
    start_ns = $realtime;
    resumed = 0;
    fork
      begin
        pause_clock(peer, halves);
        resumed = 1;
      end
      begin
        while (!resumed) trace_status();
        trace_access(1, scratch_of(peer), new_value, data, error, cycles);
        repeat (16) trace_status();
      end
    join
    port_bridges_open(60);
    carrier_reference_valid = 0;
    track_reference_valid = 0;

    judge_trace(where, refused);
    check_bounds(peer, pause_ns, start_ns, watcher, wanted);
    port_read(REG_ERRORS, errors_after);
    check(errors_after[15:0] - errors_before[15:0] == 16'(refused) && errors_after[31:16] == errors_before[31:16],
          $sformatf("%s: ERRORS from %08h to %08h with %0d accesses refused and no time-out", where, errors_before,
                    errors_after, refused));

    // a refused write may have taken effect, since the clock was running during it
    port_read(scratch_of(peer), data);
    if (!error) check(data == new_value, $sformatf("%s: scratch %08h after a write of %08h without error", where, data, new_value));
    else check(data == new_value || data == old_value, $sformatf("%s: scratch %08h, neither %08h nor %08h", where, data,
                                                                   old_value, new_value));
    registers.write(scratch_of(peer), data);

    if (fifo_loaded) begin
      discarded = (flag_rise(WATCH_FIFO_PAY, start_ns, $realtime) >= 0.0) || (flag_rise(WATCH_FIFO_SMP, start_ns, $realtime) >= 0.0);
      check_fifo_outcome(where, discarded, delivered_before, records_before);
    end
    $display("[%0t] %s: %s, bridge %s, %0d refused", $realtime, where,
             bound_text(pause_class(watcher, pause_ns)),
             pick(flag_rise(near_watcher(peer), start_ns, $realtime) >= 0.0, "closed", "open"), refused);
  endtask

  // Pause of clk_apb during a bridged write, seen by the far halves

  task automatic apb_trial(input int watcher, input int halves, input int wanted);
    area_e far;
    real pause_ns;
    real change_ns;
    real start_ns;
    bit error;
    int cycles;
    int refused;
    int tries;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    string where;

    far = watcher_clock[watcher];
    pause_ns = real'(halves) * apb_half_ns;
    where = $sformatf("clk_apb paused %0.1f ns for the %s", pause_ns, watcher_text[watcher]);
    window_settle();
    port_read(REG_ERRORS, errors_before);
    old_value = registers.expected(scratch_of(far));
    new_value = $urandom();
    trace_start();

    // set the write up in the cycle before a heartbeat change whose phase gives the wanted outcome
    tries = 0;
    forever begin
      @(negedge clk_apb);
      #1;
      if (domain_edges[int'(AREA_APB)] < 14 || domain_edges[int'(AREA_APB)] % 8 != 6) continue;
      change_ns = future_rise(AREA_APB, 2);
      tries++;
      if (wanted == OUTCOME_ANY || tries > 400) break;
      if (tries % 16 == 0) pause_clock(AREA_APB, 1);
      if (tries % 16 == 0) continue;
      if (rise_near(far, change_ns, 1.0) || rise_near(far, change_ns + 16.0 * apb_half_ns + pause_ns, 1.0)) continue;
      if ((rises_between(far, change_ns, change_ns + 16.0 * apb_half_ns + pause_ns) >= watcher_limit[watcher] + 1) ==
          (wanted == OUTCOME_SEEN)) break;
    end
    check(tries <= 400, $sformatf("%s: no heartbeat phase found for the wanted outcome", where));

    // pause from the change on, while the write waits for its answer
    start_ns = $realtime;
    fork
      trace_access(1, scratch_of(far), new_value, data, error, cycles);
      begin
        @(posedge clk_apb);
        @(posedge clk_apb);
        wait_ns(0.5 * apb_half_ns);
        pause_clock(AREA_APB, halves);
      end
    join
    repeat (16) trace_status();
    port_bridges_open(60);

    judge_trace(where, refused);
    check_bounds(AREA_APB, pause_ns, start_ns, watcher, wanted);
    port_read(REG_ERRORS, errors_after);
    check(errors_after[15:0] - errors_before[15:0] == 16'(refused) && errors_after[31:16] == errors_before[31:16],
          $sformatf("%s: ERRORS from %08h to %08h with %0d accesses refused and no time-out", where, errors_before,
                    errors_after, refused));

    // the far domain may have acted on a refused write during the stop
    port_read(scratch_of(far), data);
    if (!error) check(data == new_value, $sformatf("%s: scratch %08h after a write of %08h without error", where, data, new_value));
    else check(data == new_value || data == old_value, $sformatf("%s: scratch %08h, neither %08h nor %08h", where, data,
                                                                   old_value, new_value));
    registers.write(scratch_of(far), data);
    $display("[%0t] %s: %s, bridge %s, write %s", $realtime, where,
             bound_text(pause_class(watcher, pause_ns)),
             pick(flag_rise(watcher, start_ns, $realtime) >= 0.0, "closed", "open"), pick(error, "refused", "answered"));
  endtask

  // TIME_VALID of records around pauses of clk_ref

  // the TIME_VALID that a record with a given TIME must carry, or -1 when the model gives both; a record may pair
  // its TIME with the flags of the edge before the count was seen
  function automatic int valid_for_time(input longint count);
    int result;
    result = -2;
    for (int i = 0; i < time_states.size(); i++) begin
      if (time_states[i].seen != count) continue;
      if (result == -2 && i > 0) result = time_states[i - 1].valid;
      if (result == -2) result = time_states[i].valid;
      if (result != int'(time_states[i].valid)) return -1;
    end
    return result;
  endfunction

  task automatic time_sweep(input int halves);
    real pause_ns;
    real trial_ns;
    real valid_settle_saved;
    int first;
    int informative;
    int expected;
    int sequences [$];
    longint held [$];
    longint count_at;
    bit accepted;
    string where;

    pause_ns = real'(halves) * ref_half_ns;
    where = $sformatf("clk_ref paused %0.1f ns under captures", pause_ns);
    window_settle();
    ready_mode = 0;
    valid_settle_saved = valid_settle_ns;
    valid_settle_ns = 1.0e12;
    first = delivered.size();
    time_states.delete();

    // sweep the pause across the capture, one clk_smp cycle a step
    for (int k = 0; k < 32; k++) begin
      @(negedge clk_apb);
      #1;
      trial_ns = $realtime;
      sequences.push_back(capture_number % 256);
      fork
        begin
          #(200.0);
          port_capture(accepted);
        end
        begin
          wait_ns(real'(k) * 2.0 * smp_half_ns);
          wait_rise(AREA_REF);
          wait_ns(0.5 * ref_half_ns);
          count_at = source_value[SOURCE_TIME];
          pause_clock(AREA_REF, halves);
        end
      join
      held.push_back(count_at);
      check(accepted, $sformatf("%s: CAPTURE refused", where));
      wait_apb(4);
      check_bounds(AREA_REF, pause_ns, trial_ns, WATCH_TIME, OUTCOME_ANY);
      wait_apb(4);
    end
    wait_drained(20000.0);
    valid_settle_ns = $realtime + 600.0;
    carrier_reference_valid = 0;

    // each record against the model, by its TIME
    informative = 0;
    for (int r = first; r < delivered.size(); r++) begin
      if (!delivered[r].source) continue;
      for (int s = 0; s < sequences.size(); s++) begin
        if (delivered[r].sequence_number != 8'(sequences[s])) continue;
        expected = valid_for_time(longint'(delivered[r].time_count));
        if (expected >= 0) begin
          check(delivered[r].time_valid == expected[0],
                $sformatf("%s: record seq %0d, TIME %0d with the count held at %0d, TIME_VALID %0d, expected %0d", where,
                          delivered[r].sequence_number, delivered[r].time_count, held[s], delivered[r].time_valid, expected));
          if ((pause_class(WATCH_TIME, pause_ns) == 2 && expected == 0) ||
              (pause_class(WATCH_TIME, pause_ns) == 0 && longint'(delivered[r].time_count) >= held[s] &&
               longint'(delivered[r].time_count) <= held[s] + 2)) informative++;
        end
      end
    end
    check(informative > 0, $sformatf("%s: no capture fell where the pause decides TIME_VALID", where));
    $display("[%0t] %s: %0d records judged by their TIME, %0d of them inside the pause's reach", $realtime, where,
             delivered.size() - first, informative);
  endtask

  // A clk_apb half after rst_apb_n with its peer stopped

  // hold the peer low eight of its edges before a heartbeat change, its heartbeat at a given level
  task automatic hold_after_change(input area_e area, input bit level);
    do begin
      wait_rise(area);
      wait_ns(0.5 * half_of(area));
    end while (!(domain_edges[int'(area)] >= 16 && domain_edges[int'(area)] % 8 == 0 && beat_level(domain_edges[int'(area)]) == level));
    wait_ns(half_of(area));
    set_stop(area, 1);
  endtask

  task automatic apb_reset_trial(input area_e peer, input bit level, input bit timed, input bit access_first);
    int watcher;
    int limit;
    int open_edge;
    int first;
    longint watcher_edge;
    int refused;
    int judged;
    bit placed;
    bit error;
    int cycles;
    real release_ns;
    real low_ns;
    real high_ns;
    real expected_ns;
    logic [31:0] data;
    logic [31:0] errors;
    string where;

    watcher = near_watcher(peer);
    limit = watcher_limit[watcher];
    where = $sformatf("rst_apb_n with %s held, heartbeat %0d%s%s", area_name(peer), level, pick(timed, ", timed restart", ""),
                      pick(access_first, ", accesses first", ""));
    window_settle();
    if (peer != AREA_REF) begin
      fifo_settle_ns = 1.0e12;
      last_disruption_ns = $realtime;
    end
    hold_after_change(peer, level);
    wait_apb(2 * limit + 4);

    // reset clk_apb while its own heartbeat is high, so that the far half sees a change as soon as its clock returns
    do begin
      @(posedge clk_apb);
      wait_ns(0.5 * apb_half_ns);
    end while (beat_level(domain_edges[int'(AREA_APB)]) != 1);
    trace_start();
    pulse_reset(AREA_APB, 40.0);
    release_ns = $realtime;

    // watcher edge n is the (8 + n)th rise after the reset port rose; a peer change in [edge K - 2, edge K - 1)
    // is detected on edge K + 1, just after the flag has risen on edge K
    low_ns = future_rise(AREA_APB, 8 + limit - 2);
    high_ns = future_rise(AREA_APB, 8 + limit - 1);
    open_edge = timed ? limit + 9 : 1000;
    fork
      if (timed) begin
        restart_for_rise(peer, 8, low_ns, high_ns, placed);
        check(placed, $sformatf("%s: restart not placed", where));
      end
      begin
        if (access_first) trace_access(0, scratch_of(peer), 32'h0, data, error, cycles);
        while (domain_edges[int'(AREA_APB)] < 8 + limit + (timed ? 16 : 12)) begin
          trace_status();
          trace_access(0, scratch_of(peer), 32'h0, data, error, cycles);
        end
      end
    join
    set_stop(peer, 0);

    // closed from the reset on, open from the eighth edge after the detection
    refused = 0;
    judged = 0;
    foreach (trace_accesses[i]) begin
      first = rise_before(trace_accesses[i].setup_ns);
      watcher_edge = trace_rise_count[first] - 8;
      refused += trace_accesses[i].error;
      if (trace_accesses[i].address == REG_STATUS) begin
        if ((watcher_edge < open_edge) != (watcher_edge + 1 < open_edge)) continue;
        judged++;
        check(trace_accesses[i].data[closed_bit(peer)] == (watcher_edge < open_edge),
              $sformatf("%s: STATUS %08h on watcher edge %0d, bridge should read %s", where, trace_accesses[i].data, watcher_edge,
                        pick(watcher_edge < open_edge, "closed", "open")));
      end else if (watcher_edge + trace_accesses[i].cycles - 1 < open_edge) begin
        judged++;
        check(trace_accesses[i].error && trace_accesses[i].cycles == 2,
              $sformatf("%s: access set up on watcher edge %0d ended in cycle %0d, error %0d, expected PSLVERR in cycle 2",
                        where, watcher_edge, trace_accesses[i].cycles, trace_accesses[i].error));
      end else if (watcher_edge >= open_edge) begin
        judged++;
        check(!trace_accesses[i].error, $sformatf("%s: access set up on watcher edge %0d ended with PSLVERR", where, watcher_edge));
      end
    end
    check(judged > 8, $sformatf("%s: only %0d reads judged", where, judged));
    port_read(REG_ERRORS, errors);
    check(errors[31:16] == 16'h0 && errors[15:0] == 16'(refused),
          $sformatf("%s: ERRORS %08h after %0d refused accesses, none at the limit", where, errors, refused));

    // placement: the flag on edge K at either level, and down on edge K + 1 when timed
    expected_ns = -1.0;
    foreach (trace_rise_ns[i]) begin
      if (trace_rise_ns[i] > release_ns && trace_rise_count[i] == 8 + limit) expected_ns = trace_rise_ns[i];
    end
    check(flag_rise(watcher, release_ns, $realtime) == expected_ns && expected_ns > 0.0,
          $sformatf("%s: model flag at %0.1f ns, expected on watcher edge %0d at %0.1f ns", where,
                    flag_rise(watcher, release_ns, $realtime), limit, expected_ns));
    if (timed) begin
      check(flag_fall(watcher, expected_ns) - expected_ns < apb_half_ns * 2.5,
            $sformatf("%s: model flag down at %0.1f ns, one edge after %0.1f ns expected", where, flag_fall(watcher, expected_ns),
                      expected_ns));
      check(flag_rise(far_watcher(peer), release_ns, $realtime) < 0.0, $sformatf("%s: the far half saw a stop", where));
    end
    $display("[%0t] %s: %0d accesses judged, %0d refused", $realtime, where, judged, refused);

    port_bridges_open(60);
    if (peer != AREA_REF) port_fifo_open(80);
    carrier_reference_valid = 0;
  endtask

  // A far half after its own domain's reset with clk_apb stopped

  task automatic far_reset_trial(input area_e far, input bit level);
    int watcher;
    int limit;
    int refused;
    bit placed;
    bit error;
    int cycles;
    real release_ns;
    real low_ns;
    real high_ns;
    real length_ns;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] data;
    string where;

    watcher = far_watcher(far);
    limit = watcher_limit[watcher];
    where = $sformatf("rst_%s_n with clk_apb held, heartbeat %0d", pick(far == AREA_SMP, "smp", pick(far == AREA_REF, "ref", "pay")), level);
    window_settle();
    port_read(REG_ERRORS, errors_before);
    if (far != AREA_REF) begin
      fifo_settle_ns = 1.0e12;
      last_disruption_ns = $realtime;
    end

    // hold clk_apb high just after its heartbeat changed, eight edges before the next change
    do begin
      @(posedge clk_apb);
      wait_ns(0.5 * apb_half_ns);
    end while (!(domain_edges[int'(AREA_APB)] >= 16 && domain_edges[int'(AREA_APB)] % 8 == 0 &&
                 beat_level(domain_edges[int'(AREA_APB)]) == level));
    trace_start();
    set_stop(AREA_APB, 1);

    // reset the far domain, its port rising between two slots of its clock
    wait_ns(100.0);
    wait_rise(far);
    wait_ns(0.5 * half_of(far));
    length_ns = 4.0 * half_of(far) * $ceil(40.0 / (4.0 * half_of(far)));
    pulse_reset(far, length_ns);
    release_ns = $realtime;

    // restart so that clk_apb's next change, on its eighth rise, is taken on watcher edge K - 1 or K
    low_ns = future_rise(far, 8 + limit - 2);
    high_ns = future_rise(far, 8 + limit);
    restart_for_rise(AREA_APB, 8, low_ns, high_ns, placed);
    check(placed, $sformatf("%s: restart not placed", where));
    set_stop(AREA_APB, 0);
    repeat (4) trace_status();
    trace_access(0, scratch_of(far), 32'h0, data, error, cycles);
    repeat (20) trace_status();
    port_bridges_open(60);

    judge_trace(where, refused);
    port_read(REG_ERRORS, errors_after);
    check(errors_after[15:0] - errors_before[15:0] == 16'(refused) && errors_after[31:16] == errors_before[31:16],
          $sformatf("%s: ERRORS from %08h to %08h with %0d accesses refused and no time-out", where, errors_before,
                    errors_after, refused));

    // placement: the held level is no change, so the flag rises on edge K, before the detection
    check(flag_rise(watcher, release_ns, $realtime) >= 0.0, $sformatf("%s: model flag not raised", where));
    $display("[%0t] %s: far half %s, %0d accesses refused", $realtime, where,
             pick(flag_rise(watcher, release_ns, $realtime) >= 0.0, "flagged the stop", "saw the heartbeat in time"), refused);

    if (far != AREA_REF) port_fifo_open(80);
    if (far == AREA_REF) valid_settle_ns = $realtime + 600.0;
    carrier_reference_valid = 0;
    track_reference_valid = 0;
  endtask

  // The clk_smp half of the record FIFO after rst_smp_n with clk_pay stopped

  task automatic fifo_reset_trial();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] records_before;
    logic [31:0] records_after;
    real release_ns;
    real expected_ns;
    bit accepted;
    int waited;
    string where;

    where = "rst_smp_n with clk_pay held";
    window_settle();
    fifo_settle_ns = 1.0e12;
    last_disruption_ns = $realtime;
    hold_after_change(AREA_PAY, 0);
    wait_ns(1000.0);
    wait_rise(AREA_SMP);
    wait_ns(0.5 * smp_half_ns);
    pulse_reset(AREA_SMP, 48.8);
    release_ns = $realtime;

    // the flag rises on edge K with the heartbeat held low
    expected_ns = future_rise(AREA_SMP, 8 + watcher_limit[WATCH_FIFO_PAY]);
    port_read_when_open(REG_SMP_SCRATCH, BRIDGE_REOPEN_CYCLES, data, waited);
    if ($realtime < expected_ns + 30.0) wait_ns(expected_ns + 30.0 - $realtime);
    check(flag_rise(WATCH_FIFO_PAY, release_ns, $realtime) == expected_ns,
          $sformatf("%s: model flag at %0.1f ns, expected %0.1f ns", where, flag_rise(WATCH_FIFO_PAY, release_ns, $realtime), expected_ns));

    // closed from the flag on, and a capture refused and counted
    port_read(REG_RX_STATUS, status);
    check(status[5], $sformatf("%s: RX_STATUS %08h after the flag, FIFO_CLOSED expected", where, status));
    port_read(REG_RECORDS, records_before);
    port_capture(accepted);
    check(accepted, $sformatf("%s: CAPTURE write ended with PSLVERR", where));
    port_read(REG_RECORDS, records_after);
    check(records_after[31:16] == records_before[31:16] + 16'd1 && records_after[15:0] == records_before[15:0],
          $sformatf("%s: RECORDS from %08h to %08h, one refused capture expected", where, records_before, records_after));
    $display("[%0t] %s: FIFO closed on the flag, RECORDS %08h", $realtime, where, records_after);

    set_stop(AREA_PAY, 0);
    port_bridges_open(60);
    port_fifo_open(80);
    carrier_reference_valid = 0;
  endtask

  // The time count receiver after rst_smp_n with clk_ref stopped

  task automatic time_reset_trial();
    logic [31:0] data;
    logic [31:0] status;
    real release_ns;
    real expected_ns;
    int waited;
    string where;

    where = "rst_smp_n with clk_ref held";
    window_settle();
    fifo_settle_ns = 1.0e12;
    last_disruption_ns = $realtime;
    wait_rise(AREA_REF);
    wait_ns(0.5 * ref_half_ns);
    set_stop(AREA_REF, 1);
    wait_ns(500.0);
    wait_rise(AREA_SMP);
    wait_ns(0.5 * smp_half_ns);
    pulse_reset(AREA_SMP, 48.8);
    release_ns = $realtime;

    // a count held above 0 is seen on edge 3, so the flag rises on edge 9
    expected_ns = future_rise(AREA_SMP, 8 + 9);
    port_read_when_open(REG_SMP_SCRATCH, BRIDGE_REOPEN_CYCLES, data, waited);
    if ($realtime < expected_ns + 30.0) wait_ns(expected_ns + 30.0 - $realtime);
    check(flag_rise(WATCH_TIME, release_ns, $realtime) == expected_ns,
          $sformatf("%s: model flag at %0.1f ns, expected %0.1f ns", where, flag_rise(WATCH_TIME, release_ns, $realtime), expected_ns));
    port_read(REG_RX_STATUS, status);
    check(status[7] && !status[4], $sformatf("%s: RX_STATUS %08h, REF_STOPPED 1 and TIME_VALID 0 expected", where, status));

    // both return without a reset once clk_ref runs
    set_stop(AREA_REF, 0);
    wait_ns(600.0);
    port_read(REG_RX_STATUS, status);
    check(!status[7] && status[4], $sformatf("%s: RX_STATUS %08h 600 ns after clk_ref returned", where, status));
    $display("[%0t] %s: REF_STOPPED and TIME_VALID as the flag gives", $realtime, where);
    valid_settle_ns = $realtime;
    port_bridges_open(60);
    port_fifo_open(80);
    carrier_reference_valid = 0;
  endtask

  // Trial processes

  // Each kind of trial runs in a process of its own, which keeps every compiled function of the bench small.
  localparam int TRIAL_PEER = 0;
  localparam int TRIAL_APB = 1;
  localparam int TRIAL_SWEEP = 2;
  localparam int TRIAL_APB_RESET = 3;
  localparam int TRIAL_FAR_RESET = 4;
  localparam int TRIAL_FIFO_RESET = 5;
  localparam int TRIAL_TIME_RESET = 6;

  // one request event for every kind of trial, which are never nested
  event trial_request;
  event trial_done;
  bit trial_pending = 0;
  int trial_kind;
  int trial_watcher;
  int trial_halves;
  int trial_wanted;
  area_e trial_area;
  bit trial_level;
  bit trial_timed;
  bit trial_order;

  task automatic run_trial(input int kind, input int watcher, input int halves, input int wanted, input area_e area,
                           input bit level, input bit timed, input bit order);
    trial_kind = kind;
    trial_watcher = watcher;
    trial_halves = halves;
    trial_wanted = wanted;
    trial_area = area;
    trial_level = level;
    trial_timed = timed;
    trial_order = order;
    trial_pending = 1;
    -> trial_request;
    while (trial_pending) @(trial_done);
  endtask

  initial forever begin
    while (!(trial_pending && trial_kind == TRIAL_PEER)) @(trial_request);
    peer_trial(trial_watcher, trial_halves, trial_wanted);
    trial_pending = 0;
    -> trial_done;
  end

  initial forever begin
    while (!(trial_pending && trial_kind == TRIAL_APB)) @(trial_request);
    apb_trial(trial_watcher, trial_halves, trial_wanted);
    trial_pending = 0;
    -> trial_done;
  end

  initial forever begin
    while (!(trial_pending && trial_kind == TRIAL_SWEEP)) @(trial_request);
    time_sweep(trial_halves);
    trial_pending = 0;
    -> trial_done;
  end

  initial forever begin
    while (!(trial_pending && trial_kind == TRIAL_APB_RESET)) @(trial_request);
    apb_reset_trial(trial_area, trial_level, trial_timed, trial_order);
    trial_pending = 0;
    -> trial_done;
  end

  initial forever begin
    while (!(trial_pending && trial_kind == TRIAL_FAR_RESET)) @(trial_request);
    far_reset_trial(trial_area, trial_level);
    trial_pending = 0;
    -> trial_done;
  end

  initial forever begin
    while (!(trial_pending && trial_kind >= TRIAL_FIFO_RESET)) @(trial_request);
    if (trial_kind == TRIAL_FIFO_RESET) fifo_reset_trial();
    else time_reset_trial();
    trial_pending = 0;
    -> trial_done;
  end

  // Window trials of one run

  function automatic int between_halves(input int watcher);
    real peer_period;
    real watcher_period;
    real interval;
    peer_period = 2.0 * half_of(watcher_peer[watcher]);
    watcher_period = 2.0 * half_of(watcher_clock[watcher]);
    interval = 8.0 * peer_period;
    return int'(((real'(watcher_limit[watcher]) + 0.5) * watcher_period - interval) / (0.5 * peer_period));
  endfunction

  task automatic window_tests(input area_e area);
    bit carrier_saved;
    int ready_saved;
    int checks_before;
    int watchers [$];
    area_e fars [3];
    int halves;
    int wanted;
    fars = '{AREA_SMP, AREA_REF, AREA_PAY};
    carrier_saved = carrier_check;
    ready_saved = ready_mode;
    checks_before = checks;
    carrier_check = 0;
    $display("[%0t] window trials for %s", $realtime, area_name(area));
    case (area)
      AREA_SMP: watchers = '{WATCH_APB_SMP, WATCH_FIFO_SMP};
      AREA_REF: watchers = '{WATCH_APB_REF};
      AREA_PAY: watchers = '{WATCH_APB_PAY, WATCH_FIFO_PAY};
      default: watchers = '{WATCH_SMP_APB, WATCH_REF_APB, WATCH_PAY_APB};
    endcase

    // one watcher cycle inside each bound, then between them at a phase chosen for each outcome
    foreach (watchers[i]) begin
      for (int kind = 0; kind < 4; kind++) begin
        halves = (kind == 0) ? never_halves(watchers[i]) : (kind == 1) ? always_halves(watchers[i]) : between_halves(watchers[i]);
        if (kind >= 2 && pause_class(watchers[i], real'(halves) * half_of(area)) != 1) continue;
        wanted = (kind < 2) ? OUTCOME_ANY : (kind == 2) ? OUTCOME_SEEN : OUTCOME_UNSEEN;
        run_trial((area == AREA_APB) ? TRIAL_APB : TRIAL_PEER, watchers[i], halves, wanted, area, 0, 0, 0);
      end
    end

    // the watchers after their own resets
    if (area == AREA_REF) begin
      for (int kind = 0; kind < 2; kind++) begin
        run_trial(TRIAL_SWEEP, WATCH_TIME, (kind == 0) ? never_halves(WATCH_TIME) : always_halves(WATCH_TIME), 0, area, 0, 0, 0);
      end
      run_trial(TRIAL_TIME_RESET, 0, 0, 0, area, 0, 0, 0);
    end
    if (area == AREA_PAY) run_trial(TRIAL_FIFO_RESET, 0, 0, 0, area, 0, 0, 0);
    if (area == AREA_APB) begin
      for (int level = 0; level < 2; level++) begin
        foreach (fars[f]) run_trial(TRIAL_FAR_RESET, 0, 0, 0, fars[f], level[0], 0, 0);
      end
    end else begin
      window_apb_resets(area, 0);
    end
    carrier_check = carrier_saved;
    carrier_reference_valid = 0;
    track_reference_valid = 0;
    ready_mode = ready_saved;
    $display("[%0t] window trials for %s done, %0d checks", $realtime, area_name(area), checks - checks_before);
  endtask

  // rst_apb_n with a far clock held: low with a timed restart, or high polled in both orders and then timed
  task automatic window_apb_resets(input area_e area, input bit level);
    for (int variant = 0; variant < (level ? 3 : 1); variant++) begin
      run_trial(TRIAL_APB_RESET, 0, 0, 0, area, level, !level || variant == 2, variant == 1);
    end
  endtask

  // the clk_apb halves after their own reset with the far heartbeat held high
  task automatic window_bridge_resets();
    area_e areas [3];
    int checks_before;
    checks_before = checks;
    areas = '{AREA_SMP, AREA_REF, AREA_PAY};
    $display("[%0t] window trials after rst_apb_n with a held heartbeat high", $realtime);
    foreach (areas[a]) window_apb_resets(areas[a], 1);
    $display("[%0t] window trials after rst_apb_n done, %0d checks", $realtime, checks - checks_before);
  endtask
