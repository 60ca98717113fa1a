// SRAM port clock gate bench
`timescale 1ns/1ps
module sram_gates_tb;

  localparam int SMP = 0;
  localparam int APB = 1;
  localparam int PAY = 2;

  localparam int PORTS = 10;
  localparam int MEMORIES = 6;
  localparam int IDLE_CYCLES = 40;
  localparam int BURST = 8;

  // ports in the order of the top's memories: code, grid0, grid1, rec, snap0, snap1
  localparam int PORT_DOMAIN [PORTS] = '{APB, SMP, SMP, SMP, SMP, PAY, SMP, APB, SMP, APB};
  localparam int PORT_MEMORY [PORTS] = '{0, 0, 1, 2, 3, 3, 4, 4, 5, 5};
  localparam int ADDR_BITS [PORTS] = '{8, 8, 9, 9, 8, 8, 10, 10, 10, 10};
  localparam int DATA_BITS [PORTS] = '{32, 32, 32, 32, 32, 32, 8, 8, 8, 8};
  localparam int WRITABLE [PORTS] = '{1, 0, 1, 1, 1, 0, 1, 0, 1, 0};

  // monitor windows for test mode
  localparam int OPEN_ANY = 0;
  localparam int PASS_ALL = 1;
  localparam int BLOCK_ALL = 2;

  logic        clk_smp = 1'b0;
  logic        clk_apb = 1'b0;
  logic        clk_pay = 1'b0;
  bit          stop [3] = '{1'b0, 1'b0, 1'b0};
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic        select [PORTS];
  logic        write [PORTS];
  logic [9:0]  addr [PORTS];
  logic [31:0] wdata [PORTS];
  logic [31:0] rdata [PORTS];
  logic        source [PORTS];
  logic        pin [PORTS];
  logic        chip_select_n [PORTS];

  int          pin_edges [PORTS];
  int          mark_edges [PORTS];
  int          issued [PORTS];
  int          mark_issued [PORTS];
  int          offered [PORTS];
  int          passed [PORTS];
  bit          read_pending [PORTS];
  logic [31:0] read_expected [PORTS];
  logic [9:0]  read_address [PORTS];
  logic [31:0] last_read [PORTS];
  int          window = OPEN_ANY;

  logic [31:0] reference [MEMORIES][1024];
  int          known_address [MEMORIES][BURST];
  int          known_count [MEMORIES];

  int          errors = 0;
  int          checks = 0;
  int          part = 0;
  int          failures [PORTS][3];

  function automatic real half_ns(int domain);
    case (domain)
      SMP: return 1000.0 / 81.84 / 2.0;
      APB: return 1000.0 / 25.0 / 2.0;
      default: return 1000.0 / 50.0 / 2.0;
    endcase
  endfunction

  function automatic string port_name(int p);
    case (p)
      0: return "code port 0 (clk_apb)";
      1: return "code port 1 (clk_smp)";
      2: return "grid0 port 0 (clk_smp)";
      3: return "grid1 port 0 (clk_smp)";
      4: return "rec port 0 (clk_smp)";
      5: return "rec port 1 (clk_pay)";
      6: return "snap0 port 0 (clk_smp)";
      7: return "snap0 port 1 (clk_apb)";
      8: return "snap1 port 0 (clk_smp)";
      default: return "snap1 port 1 (clk_apb)";
    endcase
  endfunction

  function automatic logic [31:0] data_mask(int p);
    return DATA_BITS[p] == 32 ? 32'hFFFF_FFFF : 32'h0000_00FF;
  endfunction

  // Copy $realtime into a real before scaling it. This Verilator truncates
  // $realtime to whole nanoseconds when it is used directly in a product.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic string level_name(bit high);
    if (high) return "high";
    return "low";
  endfunction

  function automatic bit near(longint first, longint second);
    return (first > second ? first - second : second - first) <= 1;
  endfunction

  // count a check against the port and the part of the run it falls in
  function automatic void check(int p, bit good, string message);
    checks++;
    if (!good) begin
      errors++;
      failures[p][part]++;
      if (errors <= 100) $display("FAIL %s: %s", port_name(p), message);
    end
  endfunction

  // free-running clocks with unrelated phases, held at their level while stopped
  initial begin
    #0.73;
    forever begin
      #(half_ns(SMP));
      if (!stop[SMP]) clk_smp = ~clk_smp;
    end
  end

  initial begin
    #3.31;
    forever begin
      #(half_ns(APB));
      if (!stop[APB]) clk_apb = ~clk_apb;
    end
  end

  initial begin
    #1.97;
    forever begin
      #(half_ns(PAY));
      if (!stop[PAY]) clk_pay = ~clk_pay;
    end
  end

  // memories as the top wires them
  sram_256x32 code (
    .test_mode(test_mode), .scan_en(scan_en),
    .clk_0(clk_apb), .select_0(select[0]), .write_0(write[0]), .wmask_0(4'hF), .addr_0(addr[0][7:0]),
    .wdata_0(wdata[0]), .rdata_0(rdata[0]),
    .clk_1(clk_smp), .select_1(select[1]), .addr_1(addr[1][7:0]), .rdata_1(rdata[1])
  );

  sram_512x32 grid0 (
    .test_mode(test_mode), .scan_en(scan_en),
    .clk_0(clk_smp), .select_0(select[2]), .write_0(write[2]), .wmask_0(4'hF), .addr_0(addr[2][8:0]),
    .wdata_0(wdata[2]), .rdata_0(rdata[2])
  );

  sram_512x32 grid1 (
    .test_mode(test_mode), .scan_en(scan_en),
    .clk_0(clk_smp), .select_0(select[3]), .write_0(write[3]), .wmask_0(4'hF), .addr_0(addr[3][8:0]),
    .wdata_0(wdata[3]), .rdata_0(rdata[3])
  );

  sram_256x32 rec (
    .test_mode(test_mode), .scan_en(scan_en),
    .clk_0(clk_smp), .select_0(select[4]), .write_0(write[4]), .wmask_0(4'hF), .addr_0(addr[4][7:0]),
    .wdata_0(wdata[4]), .rdata_0(rdata[4]),
    .clk_1(clk_pay), .select_1(select[5]), .addr_1(addr[5][7:0]), .rdata_1(rdata[5])
  );

  sram_1024x8 snap0 (
    .test_mode(test_mode), .scan_en(scan_en),
    .clk_0(clk_smp), .select_0(select[6]), .write_0(write[6]), .addr_0(addr[6]),
    .wdata_0(wdata[6][7:0]), .rdata_0(rdata[6][7:0]),
    .clk_1(clk_apb), .select_1(select[7]), .addr_1(addr[7]), .rdata_1(rdata[7][7:0])
  );

  sram_1024x8 snap1 (
    .test_mode(test_mode), .scan_en(scan_en),
    .clk_0(clk_smp), .select_0(select[8]), .write_0(write[8]), .addr_0(addr[8]),
    .wdata_0(wdata[8][7:0]), .rdata_0(rdata[8][7:0]),
    .clk_1(clk_apb), .select_1(select[9]), .addr_1(addr[9]), .rdata_1(rdata[9][7:0])
  );

  // source clocks
  assign source[0] = clk_apb;
  assign source[1] = clk_smp;
  assign source[2] = clk_smp;
  assign source[3] = clk_smp;
  assign source[4] = clk_smp;
  assign source[5] = clk_pay;
  assign source[6] = clk_smp;
  assign source[7] = clk_apb;
  assign source[8] = clk_smp;
  assign source[9] = clk_apb;

  // macro clock and select pins
  assign pin[0] = code.u_macro.clk0;
  assign pin[1] = code.u_macro.clk1;
  assign pin[2] = grid0.u_macro.clk0;
  assign pin[3] = grid1.u_macro.clk0;
  assign pin[4] = rec.u_macro.clk0;
  assign pin[5] = rec.u_macro.clk1;
  assign pin[6] = snap0.u_macro.clk0;
  assign pin[7] = snap0.u_macro.clk1;
  assign pin[8] = snap1.u_macro.clk0;
  assign pin[9] = snap1.u_macro.clk1;

  assign chip_select_n[0] = code.u_macro.csb0;
  assign chip_select_n[1] = code.u_macro.csb1;
  assign chip_select_n[2] = grid0.u_macro.csb0;
  assign chip_select_n[3] = grid1.u_macro.csb0;
  assign chip_select_n[4] = rec.u_macro.csb0;
  assign chip_select_n[5] = rec.u_macro.csb1;
  assign chip_select_n[6] = snap0.u_macro.csb0;
  assign chip_select_n[7] = snap0.u_macro.csb1;
  assign chip_select_n[8] = snap1.u_macro.csb0;
  assign chip_select_n[9] = snap1.u_macro.csb1;

  // Compare every macro clock pulse with its source pulse. The checks run
  // 1 ps after the edge so that both sides of a zero-delay path have settled.
  for (genvar p = 0; p < PORTS; p++) begin : watch
    longint source_rise = 0;
    longint source_fall = 0;
    longint pin_rise = -1;

    always @(posedge source[p]) begin
      source_rise = now_ps();
      if (window == PASS_ALL) begin
        #0.001;
        offered[p]++;
        if (near(pin_rise, source_rise)) passed[p]++;
        check(p, near(pin_rise, source_rise),
              $sformatf("source edge at %0d ps does not reach the macro in scan shift", source_rise));
      end
    end

    always @(negedge source[p]) source_fall = now_ps();

    always @(posedge pin[p]) begin
      longint at;
      at = now_ps();
      pin_rise = at;
      pin_edges[p]++;
      if (test_mode) begin
        check(p, chip_select_n[p] === 1'b1, $sformatf("macro selected at %0d ps in test mode", at));
        check(p, window != BLOCK_ALL, $sformatf("macro clock edge at %0d ps in test mode with scan_en low", at));
      end
      #0.001;
      check(p, near(at, source_rise), $sformatf("macro clock rises at %0d ps, last source rise at %0d ps", at, source_rise));
    end

    always @(negedge pin[p]) begin
      longint at;
      at = now_ps();
      #0.001;
      if (source[p]) begin
        check(p, 1'b0, $sformatf("macro clock falls at %0d ps with the source high, a %0d ps pulse", at, at - pin_rise));
      end else begin
        check(p, near(at, source_fall) && near(at - pin_rise, source_fall - source_rise),
              $sformatf("macro clock high pulse of %0d ps (%0d to %0d ps), source high phase %0d ps",
                        at - pin_rise, pin_rise, at, source_fall - source_rise));
      end
    end

    // read data comes after the falling edge
    always @(negedge source[p]) begin
      if (read_pending[p]) begin
        #0.001;
        read_pending[p] = 1'b0;
        check(p, (rdata[p] & data_mask(p)) === (read_expected[p] & data_mask(p)),
              $sformatf("reads %h at address %0d, expected %h", rdata[p] & data_mask(p), read_address[p],
                        read_expected[p] & data_mask(p)));
        last_read[p] = read_expected[p];
      end
    end
  end

  task automatic wait_rise(int p);
    case (PORT_DOMAIN[p])
      SMP: @(posedge clk_smp);
      APB: @(posedge clk_apb);
      default: @(posedge clk_pay);
    endcase
  endtask

  task automatic wait_fall(int p);
    case (PORT_DOMAIN[p])
      SMP: @(negedge clk_smp);
      APB: @(negedge clk_apb);
      default: @(negedge clk_pay);
    endcase
  endtask

  // move to 1 ns after a rising edge, where a flip-flop would drive the inputs
  task automatic align(int p);
    wait_rise(p);
    #1;
  endtask

  task automatic present(int p, bit selected, bit writing, int address, logic [31:0] data);
    select[p] = selected;
    write[p] = writing && WRITABLE[p] != 0;
    addr[p] = 10'(address);
    wdata[p] = data & data_mask(p);
  endtask

  // take the rising edge and record what the macro should do at it
  task automatic take(int p);
    int m;
    m = PORT_MEMORY[p];
    wait_rise(p);
    if (select[p]) begin
      issued[p]++;
      if (write[p]) begin
        reference[m][addr[p]] = wdata[p];
      end else begin
        read_expected[p] = reference[m][addr[p]];
        read_address[p] = addr[p];
        read_pending[p] = 1'b1;
      end
    end
  endtask

  task automatic cycle(int p, bit selected, bit writing, int address, logic [31:0] data);
    present(p, selected, writing, address, data);
    take(p);
    #1;
  endtask

  // a deselected cycle with the other inputs moving
  task automatic idle_cycle(int p);
    cycle(p, 1'b0, 1'($urandom_range(0, 1)), $urandom_range(0, (1 << ADDR_BITS[p]) - 1), $urandom);
  endtask

  function automatic void mark();
    for (int q = 0; q < PORTS; q++) begin
      mark_edges[q] = pin_edges[q];
      mark_issued[q] = issued[q];
    end
  endfunction

  // the port under test has one macro edge per selected cycle, every other port none
  function automatic void expect_edges(int p, string what);
    for (int q = 0; q < PORTS; q++) begin
      int seen;
      int wanted;
      seen = pin_edges[q] - mark_edges[q];
      wanted = q == p ? issued[q] - mark_issued[q] : 0;
      check(q, seen == wanted, $sformatf("%0d macro clock edges %s, expected %0d", seen, what, wanted));
    end
  endfunction

  function automatic int new_address(int p);
    int m;
    int address;
    bit taken;
    m = PORT_MEMORY[p];
    do begin
      address = $urandom_range(0, (1 << ADDR_BITS[p]) - 1);
      taken = 1'b0;
      for (int i = 0; i < known_count[m]; i++) taken |= known_address[m][i] == address;
    end while (taken);
    return address;
  endfunction

  // Pick data that differs from every known word and from the port's last
  // read. Zero is avoided because the simulator turns the model's unknown
  // read data into 0, which would hide a lost read.
  function automatic logic [31:0] fresh_data(int p);
    int m;
    logic [31:0] data;
    bit taken;
    m = PORT_MEMORY[p];
    do begin
      data = $urandom & data_mask(p);
      taken = data == 0 || data == (last_read[p] & data_mask(p));
      for (int i = 0; i < known_count[m]; i++) taken |= reference[m][known_address[m][i]] == data;
    end while (taken);
    return data;
  endfunction

  function automatic int known(int p, int index);
    int m;
    m = PORT_MEMORY[p];
    return known_address[m][index % known_count[m]];
  endfunction

  // check that the read data still holds the last read
  function automatic void expect_held(int p, string what);
    check(p, (rdata[p] & data_mask(p)) === (last_read[p] & data_mask(p)),
          $sformatf("read data %h %s, last read %h", rdata[p] & data_mask(p), what, last_read[p] & data_mask(p)));
  endfunction

  // Hold a clock at its level through the given number of toggles, counted
  // from an edge that came lead_ns ago, and release it half a phase before
  // the next one. The select can be dropped in the middle of the stop.
  task automatic hold_clock(int p, int halves, bit drop_select, real lead_ns);
    real half;
    half = half_ns(PORT_DOMAIN[p]);
    stop[PORT_DOMAIN[p]] = 1'b1;
    #(halves * half / 2.0 + half / 4.0 - lead_ns);
    if (drop_select) select[p] = 1'b0;
    #(halves * half / 2.0 + half / 4.0);
    stop[PORT_DOMAIN[p]] = 1'b0;
  endtask

  task automatic idle_burst_idle(int p);
    int m;
    m = PORT_MEMORY[p];
    $display("sram_gates_tb: %s idle, burst, idle", port_name(p));
    align(p);

    // idle
    mark();
    repeat (IDLE_CYCLES) idle_cycle(p);
    expect_edges(p, "while idle");

    // writes then reads, with gaps
    mark();
    if (WRITABLE[p] != 0) begin
      for (int i = 0; i < BURST; i++) begin
        int address;
        address = new_address(p);
        cycle(p, 1'b1, 1'b1, address, fresh_data(p));
        known_address[m][known_count[m]] = address;
        known_count[m]++;
        repeat (i % 3) idle_cycle(p);
      end
    end
    for (int i = 0; i < BURST; i++) begin
      cycle(p, 1'b1, 1'b0, known(p, 3 * i), 0);
      repeat ((i + 1) % 3) idle_cycle(p);
    end

    // idle again
    present(p, 1'b0, 1'b0, 0, 0);
    repeat (IDLE_CYCLES) idle_cycle(p);
    expect_edges(p, "over the burst and the idle cycles after it");
    expect_held(p, "after the burst");
  endtask

  // keep the select high across a clock stop, with the access at the
  // stopped edge either a write or a read
  task automatic stop_in_access(int p, bit high, int halves, bit writing);
    int index;
    int address;
    logic [31:0] data;
    index = $urandom_range(0, BURST - 1);
    address = known(p, index);
    data = fresh_data(p);
    if (writing) begin
      $display("sram_gates_tb: %s stopped %s for %0d half periods in a write", port_name(p), level_name(high), halves);
    end else begin
      $display("sram_gates_tb: %s stopped %s for %0d half periods in a read", port_name(p), level_name(high), halves);
    end
    align(p);
    mark();
    cycle(p, 1'b1, 1'b0, known(p, index + 1), 0);
    cycle(p, 1'b1, 1'b0, known(p, index + 2), 0);
    present(p, 1'b1, writing, address, data);
    if (high) begin
      take(p);
      hold_clock(p, halves, 1'b0, 0.0);
    end else begin
      wait_fall(p);
      hold_clock(p, halves, 1'b0, 0.0);
      take(p);
      #1;
    end

    // read the word back after the restart
    cycle(p, 1'b1, 1'b0, writing ? address : known(p, index + 3), 0);
    present(p, 1'b0, 1'b0, 0, 0);
    repeat (4) idle_cycle(p);
    expect_edges(p, $sformatf("around a stop %s", level_name(high)));
  endtask

  // drop the select while the clock is stopped, with a write waiting
  task automatic stop_and_deselect(int p, bit high, int halves);
    int index;
    int target;
    logic [31:0] data;
    index = $urandom_range(0, BURST - 1);
    target = known(p, index + 1);
    data = fresh_data(p);
    $display("sram_gates_tb: %s stopped %s for %0d half periods, select dropped", port_name(p),
             level_name(high), halves);
    align(p);
    mark();
    cycle(p, 1'b1, 1'b0, known(p, index), 0);
    if (high) begin
      // the read taken at the stopped edge must still complete
      present(p, 1'b1, 1'b0, known(p, index + 2), 0);
      take(p);
      #1;
      present(p, 1'b1, 1'b1, target, data);
      hold_clock(p, halves, 1'b1, 1.0);
    end else begin
      present(p, 1'b1, 1'b1, target, data);
      wait_fall(p);
      hold_clock(p, halves, 1'b1, 0.0);
    end
    take(p);
    #1;
    repeat (4) idle_cycle(p);
    expect_edges(p, $sformatf("with the select dropped in a stop %s", level_name(high)));
    expect_held(p, "after the select was dropped");

    // the waiting write must not have reached the memory
    cycle(p, 1'b1, 1'b0, target, 0);
    repeat (2) idle_cycle(p);
  endtask

  task automatic clock_stops(int p);
    for (int s = 0; s < 4; s++) begin
      bit high;
      int halves;
      high = s >= 2;
      halves = s % 2 == 0 ? 4 : 7;
      if (WRITABLE[p] != 0) stop_in_access(p, high, halves, 1'b1);
      stop_in_access(p, high, halves, 1'b0);
      stop_and_deselect(p, high, halves);
    end
  endtask

  // every port selected with writes to known words while in test mode
  task automatic drive_test_mode(int steps);
    for (int step = 0; step < steps; step++) begin
      for (int p = 0; p < PORTS; p++) begin
        int address;
        address = known(p, step);
        select[p] = 1'b1;
        write[p] = WRITABLE[p] != 0;
        addr[p] = 10'(address);
        wdata[p] = ~reference[PORT_MEMORY[p]][address] & data_mask(p);
      end
      #200;
    end
  endtask

  task automatic test_mode_checks();
    for (int p = 0; p < PORTS; p++) present(p, 1'b0, 1'b0, 0, 0);
    #50;
    test_mode = 1'b1;
    #50;

    $display("sram_gates_tb: test mode with scan_en low");
    mark();
    window = BLOCK_ALL;
    drive_test_mode(10);
    window = OPEN_ANY;
    for (int p = 0; p < PORTS; p++) begin
      check(p, pin_edges[p] == mark_edges[p],
            $sformatf("%0d macro clock edges in test mode with scan_en low", pin_edges[p] - mark_edges[p]));
    end

    // Give the latches a full low phase of the slowest clock after each
    // scan_en change before a window starts or ends.
    $display("sram_gates_tb: test mode with scan_en high");
    scan_en = 1'b1;
    #100;
    for (int p = 0; p < PORTS; p++) begin
      offered[p] = 0;
      passed[p] = 0;
    end
    window = PASS_ALL;
    drive_test_mode(10);
    window = OPEN_ANY;
    for (int p = 0; p < PORTS; p++) begin
      check(p, offered[p] > 0 && passed[p] == offered[p],
            $sformatf("%0d of %0d source edges reach the macro in scan shift", passed[p], offered[p]));
    end
    scan_en = 1'b0;
    #100;

    $display("sram_gates_tb: test mode with scan_en low again");
    window = BLOCK_ALL;
    drive_test_mode(5);
    window = OPEN_ANY;

    for (int p = 0; p < PORTS; p++) present(p, 1'b0, 1'b0, 0, 0);
    #50;
    test_mode = 1'b0;
    #50;
  endtask

  // read every known word through the write ports
  task automatic read_back();
    $display("sram_gates_tb: memory contents after test mode");
    for (int p = 0; p < PORTS; p++) begin
      if (WRITABLE[p] != 0) begin
        align(p);
        mark();
        for (int i = 0; i < known_count[PORT_MEMORY[p]]; i++) cycle(p, 1'b1, 1'b0, known(p, i), 0);
        present(p, 1'b0, 1'b0, 0, 0);
        repeat (4) idle_cycle(p);
        expect_edges(p, "in the read-back");
      end
    end
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      present(p, 1'b0, 1'b0, 0, 0);
      pin_edges[p] = 0;
      issued[p] = 0;
      read_pending[p] = 1'b0;
      last_read[p] = 0;
      for (int k = 0; k < 3; k++) failures[p][k] = 0;
    end
    for (int m = 0; m < MEMORIES; m++) known_count[m] = 0;
    #200;

    // write ports first, so that each read port finds known words
    for (int p = 0; p < PORTS; p++) begin
      part = 0;
      idle_burst_idle(p);
      part = 1;
      clock_stops(p);
    end

    part = 2;
    test_mode_checks();
    read_back();

    // summary by port
    for (int p = 0; p < PORTS; p++) begin
      if (failures[p][0] + failures[p][1] + failures[p][2] == 0) begin
        $display("sram_gates_tb: %s passes", port_name(p));
      end else begin
        $display("FAIL %s: %0d failed checks in idle and burst, %0d in clock stops, %0d in test mode", port_name(p),
                 failures[p][0], failures[p][1], failures[p][2]);
      end
    end

    if (errors == 0) begin
      $display("PASS sram_gates_tb, %0d checks on %0d ports", checks, PORTS);
      $finish;
    end else begin
      $display("FAIL sram_gates_tb with %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL sram_gates_tb watchdog");
    $fatal(1);
  end

endmodule
