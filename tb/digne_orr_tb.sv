// DIGNE-ORR top-level testbench
`timescale 1ns/1ps
module digne_orr_tb;
  import orr_model_pkg::*;
  import orr_receiver_pkg::*;
  import orr_bench_pkg::*;

  // Clocks, resets and stops

  logic clk_smp = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_pay = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ref_n = 1'b0;
  logic rst_pay_n = 1'b0;
  logic rst_apb_n = 1'b0;
  bit stop_smp = 0;
  bit stop_ref = 0;
  bit stop_pay = 0;
  bit stop_apb = 0;
  real smp_half_ns = clock_half_ns();
  real ref_half_ns = 12.2;
  real pay_half_ns = 10.0;
  real apb_half_ns = 20.0;

  function automatic real clock_half_ns();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) return period_ns / 2.0;
    return 6.1;
  endfunction

  // Ports

  logic [15:0] smp_data;
  logic        smp_valid;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  digne_orr dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .clk_ref(clk_ref),
    .rst_ref_n(rst_ref_n),
    .clk_pay(clk_pay),
    .rst_pay_n(rst_pay_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  orr_signal_source samples (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid)
  );

  orr_record_sink sink (
    .clk_pay(clk_pay),
    .rst_pay_n(rst_pay_n),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready)
  );

  orr_apb_master apb (
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // toggle each clock unless stopped, holding its level
  // clk_smp at the nominal period takes a delay of fixed length, any other period the stepped delay
  initial begin
    if (longint'(smp_half_ns * 1000.0) == 6100) begin
      forever begin
        #6.1;
        if (!stop_smp) clk_smp = ~clk_smp;
      end
    end else begin
      forever begin
        wait_ns(smp_half_ns);
        if (!stop_smp) clk_smp = ~clk_smp;
      end
    end
  end

  initial forever begin
    #(ref_half_ns);
    if (!stop_ref) clk_ref = ~clk_ref;
  end

  initial forever begin
    #(pay_half_ns);
    if (!stop_pay) clk_pay = ~clk_pay;
  end

  initial forever begin
    #(apb_half_ns);
    if (!stop_apb) clk_apb = ~clk_apb;
  end

  // model the time count from the clk_ref edges after its reset
  longint ref_edges = 0;
  always @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      ref_edges = 0;
      ref_count = 0;
    end else begin
      ref_edges = ref_edges + 1;
      ref_count = (ref_edges > 8) ? ref_edges - 8 : 0;
    end
  end

  // time of the last clk_ref edge of either kind, for the stop bound
  real ref_last_edge_ns = 0.0;

  // every clk_smp rise simulated, reset or not, for the run's length in cycles
  longint smp_ticks = 0;
  always @(posedge clk_smp) smp_ticks = smp_ticks + 1;

  // edges of clk_apb and clk_pay since their resets
  int apb_edges = 0;
  int apb_ticks = 0;
  always @(posedge clk_apb) apb_ticks = apb_ticks + 1;
  always @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) apb_edges = 0;
    else apb_edges = apb_edges + 1;
  end

  int pay_reset_edges = 0;
  always @(posedge clk_pay or negedge rst_pay_n) begin
    if (!rst_pay_n) pay_reset_edges = 0;
    else pay_reset_edges = pay_reset_edges + 1;
  end

  // Run state

  string test_name;
  int seed;
  int correlators;
  register_model registers;
  int capture_number;
  bit sequence_known;
  bit sequence_default;
  real fifo_settle_ns;
  real valid_settle_ns;
  real last_disruption_ns;
  int lock_expect_now;
  int valid_expect_now;
  real valid_zero_from_ns;
  real valid_zero_until_ns;

  // Waits

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge clk_apb);
  endtask

  task automatic wait_smp(input longint cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  // A delay of computed length is taken as steps of fixed length. Verilator 5 cannot rule out a zero delay whose
  // length is computed, and one such delay anywhere moves the whole design's clocked logic into its active region,
  // which made every clk_smp cycle cost about three times as much.
  task automatic wait_ns(input real time_ns);
    longint left;
    left = longint'(time_ns * 1000.0);
    if (left <= 0) return;
    while (left >= 64'd1073741824) begin
      #1073741824ps;
      left -= 64'd1073741824;
    end
    if (left[29]) #536870912ps;
    if (left[28]) #268435456ps;
    if (left[27]) #134217728ps;
    if (left[26]) #67108864ps;
    if (left[25]) #33554432ps;
    if (left[24]) #16777216ps;
    if (left[23]) #8388608ps;
    if (left[22]) #4194304ps;
    if (left[21]) #2097152ps;
    if (left[20]) #1048576ps;
    if (left[19]) #524288ps;
    if (left[18]) #262144ps;
    if (left[17]) #131072ps;
    if (left[16]) #65536ps;
    if (left[15]) #32768ps;
    if (left[14]) #16384ps;
    if (left[13]) #8192ps;
    if (left[12]) #4096ps;
    if (left[11]) #2048ps;
    if (left[10]) #1024ps;
    if (left[9]) #512ps;
    if (left[8]) #256ps;
    if (left[7]) #128ps;
    if (left[6]) #64ps;
    if (left[5]) #32ps;
    if (left[4]) #16ps;
    if (left[3]) #8ps;
    if (left[2]) #4ps;
    if (left[1]) #2ps;
    if (left[0]) #1ps;
  endtask

  // APB accesses with checks

  // Every access runs in one server process, so that its body is built once,
  // because Verilator inlines a task at each of its call sites. Callers and
  // servers hand over by named events: a pending wait (condition) is resumed
  // in every scheduler pass of a Verilator 5 model. A server that others call
  // within the same time slot needs events of its own, because an event that
  // fires twice in one slot wakes a process that waits on it only once.
  event        serve_request;
  event        serve_done;
  bit          serve_pending = 0;
  bit          serve_busy = 0;
  bit          serve_write;
  logic [11:0] serve_address;
  logic [31:0] serve_data;
  logic [31:0] serve_read_data;
  bit          serve_error;
  int          serve_cycles;
  bit          serve_move = 0;
  int          serve_move_cycle;
  bit          serve_move_write;
  logic [11:0] serve_move_address;
  logic [31:0] serve_move_data;
  bit          serve_moved;

  task automatic access(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    output logic [31:0] read_data,
    output bit          error,
    output int          cycles
  );
    while (serve_busy) @(serve_done);
    serve_busy = 1;
    serve_write = write;
    serve_address = address;
    serve_data = data;
    serve_move = 0;
    serve_pending = 1;
    -> serve_request;
    while (serve_pending) @(serve_done);
    read_data = serve_read_data;
    error = serve_error;
    cycles = serve_cycles;
    serve_busy = 0;
  endtask

  // an access whose PADDR, PWRITE and PWDATA change from the given access cycle on
  task automatic access_moved(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  int          move_cycle,
    input  bit          move_write,
    input  logic [11:0] move_address,
    input  logic [31:0] move_data,
    output logic [31:0] read_data,
    output bit          error,
    output int          cycles,
    output bit          moved
  );
    while (serve_busy) @(serve_done);
    serve_busy = 1;
    serve_write = write;
    serve_address = address;
    serve_data = data;
    serve_move = 1;
    serve_move_cycle = move_cycle;
    serve_move_write = move_write;
    serve_move_address = move_address;
    serve_move_data = move_data;
    serve_pending = 1;
    -> serve_request;
    while (serve_pending) @(serve_done);
    read_data = serve_read_data;
    error = serve_error;
    cycles = serve_cycles;
    moved = serve_moved;
    serve_busy = 0;
  endtask

  initial begin
    forever begin
      while (!serve_pending) @(serve_request);
      apb.move_armed = serve_move;
      apb.move_cycle = serve_move_cycle;
      apb.move_write = serve_move_write;
      apb.move_address = serve_move_address;
      apb.move_data = serve_move_data;
      serve_access(serve_write, serve_address, serve_data, serve_read_data, serve_error, serve_cycles);
      serve_moved = apb.move_done;
      serve_move = 0;
      serve_pending = 0;
      -> serve_done;
    end
  end

  task automatic serve_access(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    output logic [31:0] read_data,
    output bit          error,
    output int          cycles
  );
    bit ended;
    settle_smp_bridge(address);
    apb.access(write, address, data, read_data, error, cycles, ended);
    if (address_area(address) == AREA_SMP) last_smp_end = apb_ticks;
    check(ended, $sformatf("%s of %03h did not end within %0d clk_apb cycles", write ? "write" : "read", address, cycles));
    if (!ended) error = 1;
    if (address_area(address) inside {AREA_SMP, AREA_REF, AREA_PAY}) begin
      check(cycles <= BRIDGE_LIMIT_CYCLES,
            $sformatf("bridged access to %03h ended in cycle %0d, beyond %0d", address, cycles, BRIDGE_LIMIT_CYCLES));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int cycles;
    smp_read_t entry;
    access(0, address, 32'h0, data, error, cycles);
    check(!error, $sformatf("read of %03h ended with PSLVERR", address));
    if (!error && exact_timing && receiver_model::modelled(address)) begin
      entry.cycle = apb.strobe_cycle;
      entry.address = address;
      entry.value = data;
      entry.where = read_context;
      smp_reads.push_back(entry);
    end
  endtask

  // in exact runs, give the clk_smp bridge's acknowledge time to fall, so that the strobe cycle is known
  int last_smp_end = -100;
  string read_context = "";
  task automatic settle_smp_bridge(input logic [11:0] address);
    if (!exact_timing || address_area(address) != AREA_SMP) return;
    while (apb_ticks - last_smp_end < 4) @(posedge clk_apb);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    int cycles;
    logic [31:0] unused;
    access(1, address, data, unused, error, cycles);
    check(!error, $sformatf("write of %08h to %03h ended with PSLVERR", data, address));
    if (!error) registers.write(address, data);
    if (!error) log_smp_write(address, data);
  endtask

  // keep clk_smp writes for the receiver model, from the cycle in which they take effect
  function automatic void log_smp_write(input logic [11:0] address, input logic [31:0] data);
    smp_write_t entry;
    if (address_area(address) != AREA_SMP) return;
    entry.cycle = apb.strobe_cycle + 1;
    entry.address = address;
    entry.data = data;
    smp_writes.push_back(entry);
  endfunction

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data);
    bit error;
    int cycles;
    logic [31:0] unused;
    access(write, address, data, unused, error, cycles);
    check(error, $sformatf("%s of %03h ended without PSLVERR", write ? "write" : "read", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_ok(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // retry an access to a bridged domain until it answers, within a bound in clk_apb cycles
  task automatic read_when_open(input logic [11:0] address, input int bound, output logic [31:0] data, output int waited);
    bit error;
    int cycles;
    int start;
    start = apb_edges;
    error = 1;
    while (error && (apb_edges - start) <= bound + BRIDGE_LIMIT_CYCLES) begin
      access(0, address, 32'h0, data, error, cycles);
    end
    waited = apb_edges - start;
    check(!error, $sformatf("%03h still refused %0d clk_apb cycles after the domain left reset", address, waited));
  endtask

  // wait until STATUS shows every bridge open
  task automatic wait_bridges_open(input int bound);
    logic [31:0] status;
    int start;
    start = apb_edges;
    status = 32'h7;
    while (status[2:0] != 3'b000 && (apb_edges - start) <= bound + 4) begin
      read_ok(REG_STATUS, status);
    end
    check(status[2:0] == 3'b000, $sformatf("bridges still closed (STATUS %08h) %0d clk_apb cycles on", status, apb_edges - start));
  endtask

  // wait until the FIFO shows open from clk_smp
  task automatic wait_fifo_open(input int bound);
    logic [31:0] status;
    int start;
    start = apb_edges;
    status = 32'h20;
    while (status[5] && (apb_edges - start) <= bound) begin
      read_ok(REG_RX_STATUS, status);
    end
    check(!status[5], $sformatf("FIFO still closed %0d clk_apb cycles on", apb_edges - start));
    if (!status[5] && fifo_settle_ns > $realtime) fifo_settle_ns = $realtime;
  endtask

  // Resets

  task automatic set_reset(input area_e area, input logic level);
    if (level == 1'b0) $display("[%0t] rst_%s_n low", $realtime, area == AREA_SMP ? "smp" : area == AREA_REF ? "ref" : area == AREA_PAY ? "pay" : "apb");
    case (area)
      AREA_SMP: rst_smp_n = level;
      AREA_REF: rst_ref_n = level;
      AREA_PAY: rst_pay_n = level;
      default: rst_apb_n = level;
    endcase
  endtask

  // apply a reset's outcome to the model
  function automatic void reset_outcome(input area_e area);
    case (area)
      AREA_SMP: begin
        link.release_before($realtime);
        capture_number = 0;
        sequence_known = sequence_default;
        carrier_check = 0;
        carrier_reference_valid = 0;
        smp_writes.delete();
        smp_reads.delete();
        signal_changes.delete();
        segment_first_record = delivered.size();
        fifo_settle_ns = 1.0e12;
        last_disruption_ns = $realtime;
      end
      AREA_REF: begin
        carrier_reference_valid = 0;
        valid_settle_ns = $realtime + 2000.0;
      end
      AREA_PAY: begin
        link.release_before($realtime);
        fifo_settle_ns = 1.0e12;
        last_disruption_ns = $realtime;
      end
      default: ;
    endcase
    registers.reset_area(area);
  endfunction

  task automatic pulse_reset(input area_e area, input real length_ns);
    set_reset(area, 1'b0);
    reset_outcome(area);
    wait_ns(length_ns);
    set_reset(area, 1'b1);
    reset_outcome(area);
  endtask

  // wait for the eighth clean edge of a domain after its reset port rose
  task automatic wait_domain_out(input area_e area);
    case (area)
      AREA_SMP: repeat (8) @(posedge clk_smp);
      AREA_REF: repeat (8) @(posedge clk_ref);
      AREA_PAY: repeat (8) @(posedge clk_pay);
      default: repeat (8) @(posedge clk_apb);
    endcase
  endtask

  function automatic logic [11:0] scratch_of(input area_e area);
    case (area)
      AREA_SMP: return REG_SMP_SCRATCH;
      AREA_REF: return REG_REF_SCRATCH;
      AREA_PAY: return REG_PAY_SCRATCH;
      default: return REG_SCRATCH;
    endcase
  endfunction

  task automatic set_stop(input area_e area, input bit level);
    case (area)
      AREA_SMP: stop_smp = level;
      AREA_REF: stop_ref = level;
      AREA_PAY: stop_pay = level;
      default: stop_apb = level;
    endcase
  endtask

  // Record commands

  task automatic capture_command(output bit accepted);
    bit error;
    int cycles;
    logic [31:0] unused;
    expected_record_t entry;
    bit ended;
    int open_before;
    open_before = link.outstanding();
    settle_smp_bridge(REG_RX_CMD);
    apb.access(1, REG_RX_CMD, CMD_CAPTURE, unused, error, cycles, ended);
    last_smp_end = apb_ticks;
    if (ended && !error) log_smp_write(REG_RX_CMD, CMD_CAPTURE);
    check(ended || apb.reset_seen, $sformatf("CAPTURE write did not end within %0d clk_apb cycles", cycles));
    check(cycles <= BRIDGE_LIMIT_CYCLES, $sformatf("CAPTURE write ended in cycle %0d", cycles));

    // a write cut by rst_apb_n may or may not have reached clk_smp
    if (!ended) begin
      entry.source = 1;
      entry.issue_ns = apb.setup_ns;
      entry.end_ns = apb.end_ns;
      entry.sequence_expect = -1;
      entry.time_known = 1;
      entry.time_low = apb.setup_ref_count - 3;
      entry.time_high = apb.end_ref_count + 2;
      entry.valid_expect = -1;
      entry.lock_expect = -1;
      entry.optional = 1;
      void'(link.add(entry));
      sequence_known = 0;
      link.gap_until_ns = $realtime + 20000.0;
      accepted = 0;
      return;
    end
    accepted = !error;
    if (error) return;
    entry.source = 1;
    entry.issue_ns = apb.setup_ns;
    entry.end_ns = apb.end_ns;
    entry.sequence_expect = sequence_known ? (capture_number % 256) : -1;
    entry.time_known = (apb.setup_ns > valid_settle_ns);
    entry.time_low = apb.setup_ref_count - 3;
    entry.time_high = apb.end_ref_count + 2;
    entry.valid_expect = (apb.setup_ns > valid_settle_ns) ? valid_expect_now : -1;
    if (apb.setup_ns >= valid_zero_from_ns && apb.end_ns <= valid_zero_until_ns) entry.valid_expect = 0;
    entry.lock_expect = lock_expect_now;

    // the rec memory and the link's output register hold 65 records between them
    entry.optional = (apb.setup_ns < fifo_settle_ns) || (last_disruption_ns >= apb.setup_ns - 200.0) ||
                     (open_before >= FIFO_RECORDS + 1);
    void'(link.add(entry));
    capture_number = capture_number + 1;
  endtask

  // wait until every open capture has been delivered or a bound passes
  task automatic wait_drained(input real bound_ns);
    real start;
    start = $realtime;
    while (link.outstanding() > 0 && ($realtime - start) < bound_ns) begin
      #(100.0);
    end
  endtask

  // Bring-up from power-on, every reset low from time zero

  task automatic bring_up();
    logic [31:0] data;
    int waited;
    rst_smp_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_pay_n = 1'b0;
    rst_apb_n = 1'b0;
    #(200.0);

    // release the far domains first, clk_apb last
    rst_ref_n = 1'b1;
    #(37.0);
    rst_pay_n = 1'b1;
    #(53.0);
    rst_smp_n = 1'b1;
    #(71.0);
    rst_apb_n = 1'b1;
    wait_domain_out(AREA_APB);

    // STATUS right after the clk_apb reset
    read_ok(REG_STATUS, data);
    check(data == 32'h7, $sformatf("STATUS right after rst_apb_n is %08h, expected 00000007", data));
    wait_bridges_open(BRIDGE_REOPEN_CYCLES);
    wait_fifo_open(60);

    // learn N
    read_ok(REG_ACQ_INFO, data);
    correlators = int'(data[5:0]);
    check(correlators >= 16 && correlators <= 32, $sformatf("ACQ_INFO gives N = %0d, outside 16 to 32", correlators));
    check(data[31:16] == 16'h0, $sformatf("ACQ_INFO.PERIODS is %0d after reset", data[31:16]));
    if (correlators < 16 || correlators > 32) correlators = 24;
    registers = new(correlators);
    $display("[%0t] bring-up done, N = %0d", $realtime, correlators);
  endtask

  // load the code book into the code memory
  task automatic load_codes(input int partner_first, input int partner_last);
    for (int w = partner_first * 32; w < (partner_last + 1) * 32; w++) begin
      write_ok(CODE_WINDOW + 12'(4 * w), codes.words[w]);
    end
  endtask

  `include "orr_tb_runs.svh"
  `include "orr_tb_windows.svh"
  `include "orr_tb_corners.svh"

  // Verdict, the last line of every run

  task automatic finish_run();
    $display("[%0t] run %s: %0d checks, %0d mismatches, %0d records delivered, %0d smp cycles",
             $realtime, test_name, checks, errors, delivered.size(), smp_edges);
    $display("FIGURE cycles %0d", smp_ticks);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in run %s", errors, test_name);
    $finish(0);
  endtask

  // stop a run that hangs
  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "tracking": watchdog_ns = 12.0e6;
      "strong_beat": watchdog_ns = 18.0e6;
      "stop_apb": watchdog_ns = 6.0e6;
      "workload": watchdog_ns = 8.0e6;
      "acquisition": watchdog_ns = 10.0e6;
      default: watchdog_ns = 4.0e6;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    wait_ns(watchdog_ns);
    fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Run selection

  function automatic string run_name();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  // shared state, set by the selected run at time zero
  function automatic void prepare_run();
    $timeformat(-9, 1, " ns", 12);
    test_name = run_name();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("[%0t] run %s seed %0d, clk_smp period %0.2f ns", $realtime, test_name, seed, 2.0 * smp_half_ns);
    link = new();
    codes = new();
    codes.randomize_codes(seed);
    source = new();
    signal.enabled = 0;
    signal.pattern_length = 1;
    capture_number = 0;
    sequence_known = 1;
    sequence_default = 1;
    fifo_settle_ns = 0.0;
    valid_settle_ns = 0.0;
    last_disruption_ns = -1.0e9;
    lock_expect_now = -1;
    valid_expect_now = 1;
    valid_zero_from_ns = 1.0e12;
    valid_zero_until_ns = 1.0e12;
    source_mode = 2;
    valid_mode = 1;
    ready_mode = 0;
  endfunction

  initial begin
    if (!(run_name() inside {"workload", "registers", "bridges", "resets", "stop_smp", "stop_ref", "stop_pay", "stop_apb",
                             "acquisition", "tracking", "strong_beat", "snapshot"})) begin
      prepare_run();
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  // Each run has a process of its own. Verilator inlines every task into the process that calls it, and one process
  // calling all twelve runs became a single C++ function of 10 MB that took the compiler 26 minutes.
  initial begin
    if (run_name() == "workload") begin
      prepare_run();
      run_workload();
      finish_run();
    end
  end

  initial begin
    if (run_name() == "registers") begin
      prepare_run();
      run_registers();
      finish_run();
    end
  end

  initial begin
    if (run_name() == "bridges") begin
      prepare_run();
      run_bridges();
      finish_run();
    end
  end

  initial begin
    if (run_name() == "resets") begin
      prepare_run();
      run_resets();
      run_partner_after_reset();
      finish_run();
    end
  end

  initial begin
    if (run_name() == "stop_smp") begin
      prepare_run();
      run_stops(AREA_SMP);
      finish_run();
    end
  end

  initial begin
    if (run_name() == "stop_ref") begin
      prepare_run();
      run_stops(AREA_REF);
      finish_run();
    end
  end

  initial begin
    if (run_name() == "stop_pay") begin
      prepare_run();
      run_stops(AREA_PAY);
      finish_run();
    end
  end

  initial begin
    if (run_name() == "stop_apb") begin
      prepare_run();
      run_stops(AREA_APB);
      finish_run();
    end
  end

  initial begin
    if (run_name() == "acquisition") begin
      prepare_run();
      run_acquisition();
      run_handoff_commands();
      run_empty_sweep();
      finish_run();
    end
  end

  initial begin
    if (run_name() == "tracking") begin
      prepare_run();
      run_tracking();
      finish_run();
    end
  end

  initial begin
    if (run_name() == "strong_beat") begin
      prepare_run();
      run_strong_beat();
      finish_run();
    end
  end

  initial begin
    if (run_name() == "snapshot") begin
      prepare_run();
      run_snapshot();
      run_memory_stops();
      finish_run();
    end
  end

endmodule
