// Time count crossing bench
`timescale 1ns/1ps
module time_receiver_tb;

  logic        clk_smp = 1'b0;
  logic        clk_ref = 1'b0;
  logic        smp_run = 1'b1;
  logic        ref_run = 1'b1;
  logic        raw_rst_smp_n = 1'b0;
  logic        raw_rst_ref_n = 1'b0;
  logic        rst_smp_n;
  logic        rst_ref_n;
  logic [47:0] count;
  logic [47:0] gray;
  logic [47:0] seen;
  logic        time_valid;
  logic        ref_stopped;
  int          errors = 0;
  longint      ref_edges = 0;
  longint      smp_cycle = 0;

  // 24.4 ns and 12.2 ns, with an odd phase between them
  always #6.1 if (smp_run) clk_smp = ~clk_smp;
  initial begin
    #3.7;
    forever #12.2 if (ref_run) clk_ref = ~clk_ref;
  end

  reset_sync u_smp_reset (.clk(clk_smp), .rst_async_n(raw_rst_smp_n), .test_mode(1'b0), .rst_n(rst_smp_n));
  reset_sync u_ref_reset (.clk(clk_ref), .rst_async_n(raw_rst_ref_n), .test_mode(1'b0), .rst_n(rst_ref_n));

  time_counter u_counter (.clk(clk_ref), .rst_n(rst_ref_n), .count(count), .gray(gray));

  time_receiver dut (
    .clk          (clk_smp),
    .rst_n        (rst_smp_n),
    .test_mode    (1'b0),
    .raw_rst_smp_n(raw_rst_smp_n),
    .raw_rst_ref_n(raw_rst_ref_n),
    .gray         (gray),
    .time_count   (seen),
    .time_valid   (time_valid),
    .ref_stopped  (ref_stopped)
  );

  always @(posedge clk_ref) ref_edges++;

  // check every clk_smp cycle: monotonic, bounded steps, bounded lag
  logic [47:0] last_seen;
  longint      last_edges;
  logic        checking = 1'b0;
  int          valid_cycles = 0;

  always @(posedge clk_smp) begin
    smp_cycle++;
    if (checking && time_valid) begin
      valid_cycles++;
      if (seen < last_seen) begin
        $display("FAIL time went back from %0d to %0d", last_seen, seen);
        errors++;
      end
      if (seen - last_seen > 48'(ref_edges - last_edges + 1)) begin
        $display("FAIL time jumped by %0d over %0d clk_ref edges", seen - last_seen, ref_edges - last_edges);
        errors++;
      end
      if (seen > count || count - seen > 48'd4) begin
        $display("FAIL time %0d lags the count %0d by more than 4", seen, count);
        errors++;
      end
    end
    last_seen <= seen;
    last_edges <= ref_edges;
  end

  task automatic expect_level(input string what, input logic actual, input logic wanted);
    if (actual !== wanted) begin
      $display("FAIL %s is %b, expected %b", what, actual, wanted);
      errors++;
    end
  endtask

  // count clk_smp cycles until a condition holds
  task automatic wait_for_valid(input int limit, output int cycles);
    cycles = 0;
    while (!time_valid && cycles < limit) begin
      @(posedge clk_smp);
      cycles++;
    end
  endtask

  int    cycles;
  logic [47:0] earlier;
  longint stop_cycle;

  initial begin
    $display("time_receiver_tb: reset");
    #50;
    raw_rst_smp_n = 1'b1;
    raw_rst_ref_n = 1'b1;
    repeat (30) @(posedge clk_smp);
    expect_level("time_valid after reset", time_valid, 1'b1);
    checking = 1'b1;

    $display("time_receiver_tb: crossing for 4000 cycles");
    repeat (4000) @(posedge clk_smp);
    if (valid_cycles < 3990) begin
      $display("FAIL time_valid low in %0d of 4000 cycles", 4000 - valid_cycles);
      errors++;
    end

    $display("time_receiver_tb: clk_ref stop and restart");
    checking = 1'b0;
    @(negedge clk_ref);
    ref_run = 1'b0;
    stop_cycle = smp_cycle;
    while (!ref_stopped && smp_cycle - stop_cycle < 20) @(posedge clk_smp);
    $display("  stop seen after %0d clk_smp cycles", smp_cycle - stop_cycle);
    if (smp_cycle - stop_cycle > 10) begin
      $display("FAIL stop seen after %0d cycles", smp_cycle - stop_cycle);
      errors++;
    end
    #1;
    expect_level("time_valid while stopped", time_valid, 1'b0);
    repeat (200) @(posedge clk_smp);
    expect_level("time_valid while stopped", time_valid, 1'b0);
    ref_run = 1'b1;
    stop_cycle = smp_cycle;
    wait_for_valid(20, cycles);
    $display("  time_valid back after %0d clk_smp cycles", cycles);
    if (!time_valid || cycles > 10) begin
      $display("FAIL time_valid did not return within 10 cycles of the restart");
      errors++;
    end
    checking = 1'b1;
    repeat (500) @(posedge clk_smp);

    $display("time_receiver_tb: rst_ref_n pulse");
    checking = 1'b0;
    raw_rst_ref_n = 1'b0;
    #1;
    expect_level("time_valid in rst_ref_n", time_valid, 1'b0);
    #40;
    raw_rst_ref_n = 1'b1;
    repeat (12) @(posedge clk_smp);
    expect_level("time_valid before the count restarts", time_valid, 1'b0);
    wait_for_valid(40, cycles);
    expect_level("time_valid after rst_ref_n", time_valid, 1'b1);
    if (seen > 48'd8) begin
      $display("FAIL count did not restart from 0 (%0d)", seen);
      errors++;
    end
    checking = 1'b1;
    repeat (500) @(posedge clk_smp);

    $display("time_receiver_tb: rst_smp_n pulse leaves the count running");
    checking = 1'b0;
    earlier = seen;
    raw_rst_smp_n = 1'b0;
    #1;
    expect_level("time_valid in rst_smp_n", time_valid, 1'b0);
    #40;
    raw_rst_smp_n = 1'b1;
    wait_for_valid(40, cycles);
    expect_level("time_valid after rst_smp_n", time_valid, 1'b1);
    if (seen < earlier) begin
      $display("FAIL count restarted with rst_smp_n (%0d after %0d)", seen, earlier);
      errors++;
    end
    checking = 1'b1;
    repeat (500) @(posedge clk_smp);

    if (errors == 0) begin
      $display("PASS time_receiver_tb");
      $finish;
    end else begin
      $display("FAIL time_receiver_tb with %0d errors", errors);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL time_receiver_tb watchdog");
    $fatal(1);
  end

endmodule
