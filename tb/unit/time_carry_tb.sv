// Time count carry bench
`timescale 1ns/1ps
module time_carry_tb;

  localparam logic [11:0] RX_CMD = 12'h084;
  localparam logic [11:0] RX_STATUS = 12'h088;
  localparam logic [11:0] TIME_LO = 12'h100;
  localparam logic [11:0] TIME_HI = 12'h104;
  localparam logic [11:0] STATUS = 12'h004;

  // Clocks at fixed phases: every clk_ref edge falls 3.05 ns from a clk_smp
  // edge, and clk_apb never meets clk_smp or clk_ref, so the bench's own
  // sampling of the count is free of races.
  logic clk_smp = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_pay = 1'b0;
  logic clk_apb = 1'b0;

  initial forever #6.1 clk_smp = ~clk_smp;

  initial begin
    #9.15;
    forever begin
      clk_ref = ~clk_ref;
      #12.2;
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_pay = ~clk_pay;
      #10.0;
    end
  end

  initial begin
    #26.2;
    forever begin
      clk_apb = ~clk_apb;
      #20.0;
    end
  end

  // ports
  logic        rst_smp_n = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        rst_pay_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [15:0] scan_out;

  digne_orr dut (
    .clk_smp(clk_smp), .rst_smp_n(rst_smp_n), .clk_ref(clk_ref), .rst_ref_n(rst_ref_n),
    .clk_pay(clk_pay), .rst_pay_n(rst_pay_n), .clk_apb(clk_apb), .rst_apb_n(rst_apb_n),
    .smp_data(16'h0000), .smp_valid(1'b0),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .rec_data(rec_data), .rec_valid(rec_valid), .rec_ready(rec_ready),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // time count model: 0 in reset, counting from the ninth clean clk_ref edge
  logic [47:0] count_model = 48'd0;
  int          ref_edges = 0;

  always @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      ref_edges = 0;
      count_model = 48'd0;
    end else begin
      ref_edges = ref_edges + 1;
      if (ref_edges > 8) count_model = count_model + 48'd1;
    end
  end

  // signed distance from b to a, modulo 2^48
  function automatic longint ahead(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] difference;
    difference = a - b;
    return longint'($signed(difference));
  endfunction

  function automatic string offset_text(input longint offset);
    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  function automatic logic [47:0] gray_of(input logic [47:0] value);
    return value ^ (value >> 1);
  endfunction

  // Move the count to value 6 ns after a rising clk_ref edge. Reaching
  // 2^32 takes 104.8 s and the wrap 79.5 days, so the bench deposits the
  // count instead. The Gray register holds the code of the count one edge
  // behind, so it gets the code of value - 1.
  task automatic preload(input logic [47:0] value);
    @(posedge clk_ref);
    #6.0;
    dut.u_time.u_counter.count_q = value;
    dut.u_time.u_counter.gray_q = gray_of(value - 48'd1);
    count_model = value;
  endtask

  task automatic wait_count(input logic [47:0] target);
    while (ahead(target, count_model) > 0) @(posedge clk_ref);
  endtask

  // verdict by check
  int errors = 0;
  int check_errors = 0;

  task automatic fail(input string text);
    $display("FAIL %s", text);
    errors++;
    check_errors++;
  endtask

  task automatic verdict(input string name, input string summary);
    if (check_errors == 0) $display("PASS %s: %s", name, summary);
    else $display("FAIL %s: %0d errors; %s", name, check_errors, summary);
    check_errors = 0;
  endtask

  // expected TIME of each CAPTURE, in issue order
  logic [47:0] capture_exact [$];
  logic [47:0] capture_first [$];
  logic [47:0] capture_last [$];

  // A CAPTURE pulses in cycle s + 1, s starting at the third clk_smp edge
  // after the clk_apb edge that ends the setup cycle. Its TIME is the count
  // just before edge s - 1 less one (DIGNE-ORR specification, sections
  // Cycles and Time transfer).
  task automatic note_capture();
    fork
      begin
        repeat (2) @(posedge clk_smp);
        capture_exact.push_back(count_model - 48'd1);
      end
    join_none
  endtask

  // one APB access after idle clk_apb cycles, with the count at its setup and end
  int idle_cycles = 4;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error,
                        output logic [47:0] setup_count, output logic [47:0] end_count);
    int cycles;
    repeat (idle_cycles) @(posedge clk_apb);
    #1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    setup_count = count_model;
    @(posedge clk_apb);
    if (write && address == RX_CMD && data[2]) note_capture();
    #1;
    apb_penable = 1'b1;
    cycles = 2;
    forever begin
      @(negedge clk_apb);
      if (apb_pready) break;
      @(posedge clk_apb);
      #1;
      cycles++;
      if (cycles > 16) break;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!apb_pready) begin
      fail($sformatf("access to 0x%03h did not end by cycle 16", address));
      error = 1'b1;
    end
    @(posedge clk_apb);
    end_count = count_model;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] read_data);
    bit error;
    logic [47:0] setup_count;
    logic [47:0] end_count;
    access(1'b0, address, 32'h0, read_data, error, setup_count, end_count);
    if (error) fail($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  // the count in [first, last] whose bits 31:0 are low
  function automatic bit count_in_window(input logic [31:0] low, input logic [47:0] first,
                                         input logic [47:0] last, output logic [47:0] value);
    for (logic [47:0] candidate = first; ahead(last, candidate) >= 0; candidate = candidate + 48'd1) begin
      if (candidate[31:0] == low) begin
        value = candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // read TIME_LO, then TIME_HI; class 0 all before carry_at, 1 TIME_LO across it,
  // 2 TIME_LO before and TIME_HI after, 3 all after
  int pair_classes [4];

  task automatic time_pair(input logic [47:0] carry_at, input int gap);
    logic [31:0] low;
    logic [31:0] high;
    bit          low_error;
    bit          high_error;
    logic [47:0] low_first;
    logic [47:0] low_last;
    logic [47:0] high_first;
    logic [47:0] high_last;
    logic [47:0] value;
    int          pair_class;
    idle_cycles = 1;
    access(1'b0, TIME_LO, 32'h0, low, low_error, low_first, low_last);
    idle_cycles = 1 + gap;
    access(1'b0, TIME_HI, 32'h0, high, high_error, high_first, high_last);
    idle_cycles = 4;

    if (ahead(low_last, carry_at) < 0) pair_class = ahead(high_last, carry_at) < 0 ? 0 : 2;
    else pair_class = ahead(low_first, carry_at) < 0 ? 1 : 3;
    pair_classes[pair_class]++;

    if (low_error || high_error) begin
      fail($sformatf("TIME_LO or TIME_HI read ended with PSLVERR near count 0x%012h", low_first));
    end else if (!count_in_window(low, low_first, low_last, value)) begin
      fail($sformatf("TIME_LO 0x%08h is no count from 0x%012h to 0x%012h", low, low_first, low_last));
    end else if (high !== {16'h0, value[47:32]}) begin
      fail($sformatf("TIME_HI 0x%08h after TIME_LO 0x%08h, expected 0x%04h (count 0x%012h to 0x%012h)",
                     high, low, value[47:32], low_first, low_last));
    end
  endtask

  // TIME_LO and TIME_HI pairs before, across and after a carry
  task automatic check_pairs(input string name, input logic [47:0] carry_at);
    int pairs;
    pairs = 0;
    pair_classes = '{0, 0, 0, 0};
    $display("  pairs after ten preloads to 0x%012h", carry_at - 48'd300);
    for (int step = 0; step < 10; step++) begin
      preload(carry_at - 48'd300);

      // two pairs well before the carry
      wait_count(carry_at - 48'd100);
      repeat (2) time_pair(carry_at, step % 3);

      // one pair that starts 3 * step counts before it
      wait_count(carry_at - 48'(3 * step));
      time_pair(carry_at, step % 3);

      // two pairs after it
      repeat (2) time_pair(carry_at, step % 3);
      pairs += 5;
    end
    if (pair_classes[1] == 0) fail($sformatf("%s: no TIME_LO read across the carry", name));
    if (pair_classes[2] == 0) fail($sformatf("%s: no pair with TIME_LO before and TIME_HI after the carry", name));
    if (pair_classes[0] == 0 || pair_classes[3] == 0) fail($sformatf("%s: no pair on one side of the carry", name));
    verdict($sformatf("%s TIME_LO/TIME_HI pairs", name),
            $sformatf("%0d pairs, %0d before, %0d with TIME_LO across, %0d across the pair, %0d after",
                      pairs, pair_classes[0], pair_classes[1], pair_classes[2], pair_classes[3]));
  endtask

  // refused TIME_LO write after the carry, TIME_HI unchanged
  task automatic check_refused_write(input string name, input logic [47:0] carry_at);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    bit          error;
    logic [47:0] low_first;
    logic [47:0] low_last;
    logic [47:0] write_first;
    logic [47:0] write_last;
    logic [47:0] first;
    logic [47:0] last;
    logic [47:0] value;
    $display("  refused write after a preload to 0x%012h", carry_at - 48'd300);
    preload(carry_at - 48'd300);
    wait_count(carry_at - 48'd60);
    access(1'b0, TIME_LO, 32'h0, low, error, low_first, low_last);
    if (error) fail($sformatf("%s: TIME_LO read ended with PSLVERR", name));
    if (ahead(low_last, carry_at) >= 0) fail($sformatf("%s: TIME_LO read ended after the carry", name));
    if (!count_in_window(low, low_first, low_last, value)) begin
      fail($sformatf("%s: TIME_LO 0x%08h is no count from 0x%012h", name, low, low_first));
    end

    wait_count(carry_at + 48'd4);
    access(1'b1, TIME_LO, 32'hFFFF_FFFF, unused, error, write_first, write_last);
    if (!error) fail($sformatf("%s: TIME_LO write ended without PSLVERR", name));
    if (ahead(write_first, carry_at) < 0) fail($sformatf("%s: TIME_LO write set up before the carry", name));

    access(1'b0, TIME_HI, 32'h0, high, error, first, last);
    if (error) fail($sformatf("%s: TIME_HI read ended with PSLVERR", name));
    if (high !== {16'h0, value[47:32]}) begin
      fail($sformatf("%s: TIME_HI 0x%08h after a refused TIME_LO write at count 0x%012h, expected 0x%04h from the read at 0x%012h",
                     name, high, write_first, value[47:32], low_first));
    end
    verdict($sformatf("%s refused TIME_LO write", name),
            $sformatf("read at 0x%012h, write at 0x%012h, TIME_HI 0x%04h", low_first, write_first, high[15:0]));
  endtask

  // record link: beat 0 of every record
  logic [63:0] first_beats [$];
  bit          have_first = 1'b0;

  always @(negedge clk_pay) begin
    if (rst_pay_n && rec_valid && rec_ready) begin
      if (!have_first) first_beats.push_back(rec_data);
      have_first = !have_first;
    end
  end

  logic [7:0] next_sequence = 8'd0;

  // CAPTURE records on both sides of a carry
  task automatic check_records(input string name, input logic [47:0] carry_at);
    logic [31:0] unused;
    logic [31:0] status;
    bit          error;
    logic [47:0] first;
    logic [47:0] last;
    logic [47:0] seen;
    logic [47:0] previous;
    int          captures;
    int          below;
    int          above;
    int          waited;
    longint      earliest;
    longint      latest;
    captures = 0;
    below = 0;
    above = 0;
    earliest = 0;
    latest = 0;
    capture_exact.delete();
    capture_first.delete();
    capture_last.delete();
    first_beats.delete();

    $display("  CAPTURE records after a preload to 0x%012h", carry_at - 48'd300);
    preload(carry_at - 48'd300);
    wait_count(carry_at - 48'd130);
    while (ahead(count_model, carry_at + 48'd130) < 0) begin
      access(1'b1, RX_CMD, 32'h0000_0004, unused, error, first, last);
      if (error) fail($sformatf("%s: CAPTURE write ended with PSLVERR", name));
      capture_first.push_back(first);
      capture_last.push_back(last);
      captures++;
    end

    // wait for the link to deliver them
    waited = 0;
    while (first_beats.size() < captures && waited < 400) begin
      @(posedge clk_pay);
      waited++;
    end
    repeat (40) @(posedge clk_pay);
    if (first_beats.size() != captures) begin
      fail($sformatf("%s: %0d records for %0d captures", name, first_beats.size(), captures));
    end

    for (int i = 0; i < first_beats.size() && i < captures; i++) begin
      seen = first_beats[i][47:0];
      if (first_beats[i][57] !== 1'b1 || first_beats[i][56] !== 1'b1 || first_beats[i][55:48] !== next_sequence) begin
        fail($sformatf("%s: record %0d SOURCE %b TIME_VALID %b SEQUENCE %0d, expected 1, 1 and %0d", name, i,
                       first_beats[i][57], first_beats[i][56], first_beats[i][55:48], next_sequence));
      end
      next_sequence = first_beats[i][55:48] + 8'd1;
      if (seen !== capture_exact[i]) begin
        fail($sformatf("%s: record %0d TIME 0x%012h, expected 0x%012h", name, i, seen, capture_exact[i]));
      end
      if (ahead(seen, capture_first[i] - 48'd3) < 0 || ahead(capture_last[i] + 48'd2, seen) < 0) begin
        fail($sformatf("%s: record %0d TIME 0x%012h outside 0x%012h - 3 to 0x%012h + 2", name, i, seen,
                       capture_first[i], capture_last[i]));
      end
      if (i == 0 || ahead(seen, capture_first[i]) < earliest) earliest = ahead(seen, capture_first[i]);
      if (i == 0 || ahead(seen, capture_last[i]) > latest) latest = ahead(seen, capture_last[i]);
      if (i > 0 && (ahead(seen, previous) <= 0 || ahead(seen, previous) > 64)) begin
        fail($sformatf("%s: record %0d TIME 0x%012h after 0x%012h", name, i, seen, previous));
      end
      if (ahead(seen, carry_at) < 0) below++;
      else above++;
      if (ahead(seen, carry_at) < -200 || ahead(seen, carry_at) > 200) begin
        fail($sformatf("%s: record %0d TIME 0x%012h is not near 0x%012h", name, i, seen, carry_at));
      end
      previous = seen;
    end
    if (below == 0 || above == 0) fail($sformatf("%s: records on one side of the carry only", name));

    read_register(RX_STATUS, status);
    if (status[4] !== 1'b1 || status[7] !== 1'b0) begin
      fail($sformatf("%s: RX_STATUS 0x%08h, TIME_VALID 1 and REF_STOPPED 0 expected", name, status));
    end
    verdict($sformatf("%s records", name),
            $sformatf("%0d records, %0d before and %0d after, TIME from setup count %s to end count %s",
                      captures, below, above, offset_text(earliest), offset_text(latest)));
  endtask

  logic [31:0] status;
  int          polls;
  real         started;

  initial begin
    started = $realtime;
    $display("time_carry_tb: reset");
    #100;
    rst_smp_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_pay_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (10) @(posedge clk_apb);

    // wait for every bridge to open
    status = 32'h7;
    polls = 0;
    while (status[2:0] != 3'b000 && polls < 40) begin
      read_register(STATUS, status);
      polls++;
    end
    if (status[2:0] != 3'b000) fail($sformatf("bridges still closed, STATUS 0x%08h", status));
    read_register(RX_STATUS, status);
    if (status[5] !== 1'b0) fail($sformatf("FIFO closed after reset, RX_STATUS 0x%08h", status));

    $display("time_carry_tb: count after reset");
    pair_classes = '{0, 0, 0, 0};
    repeat (3) time_pair(48'h8000_0000_0000, 0);
    verdict("count after reset", "3 pairs against the bench's count");

    $display("  record TIME is held exactly to the specification's capture cycle, and to 3 counts before the");
    $display("  setup to 2 after the end of the CAPTURE write, since the interface gives no capture latency");

    $display("time_carry_tb: carry into bit 32");
    check_pairs("carry 2^32", 48'h0001_0000_0000);
    check_refused_write("carry 2^32", 48'h0001_0000_0000);
    check_records("carry 2^32", 48'h0001_0000_0000);

    $display("time_carry_tb: carry into bit 47");
    check_pairs("carry 2^47", 48'h8000_0000_0000);
    check_refused_write("carry 2^47", 48'h8000_0000_0000);
    check_records("carry 2^47", 48'h8000_0000_0000);

    $display("time_carry_tb: wrap at 2^48");
    check_pairs("wrap 2^48", 48'h0000_0000_0000);
    check_refused_write("wrap 2^48", 48'h0000_0000_0000);
    check_records("wrap 2^48", 48'h0000_0000_0000);

    $display("time_carry_tb: %0.1f us simulated", ($realtime - started) / 1000.0);
    if (errors == 0) begin
      $display("PASS time_carry_tb");
      $finish;
    end else begin
      $display("FAIL time_carry_tb with %0d errors", errors);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL time_carry_tb watchdog");
    $fatal(1);
  end

endmodule
