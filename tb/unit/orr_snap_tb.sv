// Snapshot writer bench
`timescale 1ns/1ps
module orr_snap_tb;

  logic       clk = 1'b0;
  logic       raw_rst_n = 1'b0;
  logic       rst_n;
  logic       pair_valid = 1'b0;
  logic [7:0] pair_s0 = 8'd0;
  logic [7:0] pair_s1 = 8'd0;
  logic       snap_start = 1'b0;
  logic       snap_busy;
  logic       snap_complete;
  logic       snap_select;
  logic       snap_write;
  logic [9:0] snap_addr;
  logic [7:0] snap0_wdata;
  logic [7:0] snap1_wdata;
  logic [7:0] rdata0;
  logic [7:0] rdata1;
  logic [7:0] unused0;
  logic [7:0] unused1;
  logic       read_select = 1'b0;
  logic [9:0] read_addr = 10'd0;
  int         errors = 0;
  int         pair_number = 0;
  logic [7:0] first_model [0:1023];
  logic [7:0] second_model [0:1023];
  bit         modelling = 1'b0;
  int         model_index = 0;

  always #6.1 clk = ~clk;

  reset_sync u_reset (.clk(clk), .rst_async_n(raw_rst_n), .test_mode(1'b0), .rst_n(rst_n));

  orr_snap dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pair_valid(pair_valid), .pair_s0(pair_s0),
    .pair_s1(pair_s1), .snap_start(snap_start), .snap_busy(snap_busy), .snap_complete(snap_complete),
    .snap_select(snap_select), .snap_write(snap_write), .snap_addr(snap_addr),
    .snap0_wdata(snap0_wdata), .snap1_wdata(snap1_wdata)
  );

  sram_1024x8 u_snap0 (
    .test_mode(1'b0), .scan_en(1'b0), .clk_0(clk), .select_0(snap_select), .write_0(snap_write), .addr_0(snap_addr),
    .wdata_0(snap0_wdata), .rdata_0(unused0), .clk_1(clk), .select_1(read_select), .addr_1(read_addr),
    .rdata_1(rdata0)
  );

  sram_1024x8 u_snap1 (
    .test_mode(1'b0), .scan_en(1'b0), .clk_0(clk), .select_0(snap_select), .write_0(snap_write), .addr_0(snap_addr),
    .wdata_0(snap1_wdata), .rdata_0(unused1), .clk_1(clk), .select_1(read_select), .addr_1(read_addr),
    .rdata_1(rdata1)
  );

  // drive pairs with gaps, and model which ones a capture takes
  always @(negedge clk) begin
    pair_valid <= 1'($urandom_range(0, 3) != 0);
    pair_s0 <= 8'($urandom);
    pair_s1 <= 8'($urandom);
  end

  always @(posedge clk) begin
    if (modelling && pair_valid && model_index < 1024) begin
      first_model[model_index] <= pair_s0;
      second_model[model_index] <= pair_s1;
      model_index <= model_index + 1;
    end
  end

  task automatic check_level(input string what, input logic actual, input logic wanted);
    if (actual !== wanted) begin
      $display("FAIL %s is %b, expected %b", what, actual, wanted);
      errors++;
    end
  endtask

  task automatic start_capture;
    @(negedge clk);
    snap_start = 1'b1;
    @(posedge clk);
    #1;
    modelling = 1'b1;
    model_index = 0;
    @(negedge clk);
    snap_start = 1'b0;
  endtask

  // read both memories back and compare with the model
  task automatic read_back;
    int mismatches = 0;
    for (int a = 0; a < 1024; a++) begin
      @(negedge clk);
      read_select = 1'b1;
      read_addr = 10'(a);
      @(negedge clk);
      read_select = 1'b0;
      #1;
      if (rdata0 !== first_model[a] || rdata1 !== second_model[a]) begin
        if (mismatches < 4) $display("FAIL pair %0d reads %h %h, expected %h %h", a, rdata0, rdata1, first_model[a], second_model[a]);
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  int cycles;

  initial begin
    $display("orr_snap_tb: reset");
    #30;
    raw_rst_n = 1'b1;
    repeat (12) @(negedge clk);
    check_level("SNAP_BUSY after reset", snap_busy, 1'b0);
    check_level("SNAP_COMPLETE after reset", snap_complete, 1'b0);

    $display("orr_snap_tb: capture of 1024 pairs");
    start_capture();
    check_level("SNAP_BUSY after start", snap_busy, 1'b1);
    cycles = 0;
    while (snap_busy && cycles < 3000) begin
      @(negedge clk);
      cycles++;
      if (cycles == 100) begin
        snap_start = 1'b1;
        @(negedge clk);
        snap_start = 1'b0;
      end
    end
    modelling = 1'b0;
    check_level("SNAP_COMPLETE", snap_complete, 1'b1);
    if (model_index != 1024) begin
      $display("FAIL capture ended after %0d pairs", model_index);
      errors++;
    end
    repeat (4) @(negedge clk);
    read_back();

    $display("orr_snap_tb: second capture cut by a reset");
    start_capture();
    check_level("SNAP_COMPLETE cleared by start", snap_complete, 1'b0);
    repeat (300) @(negedge clk);
    raw_rst_n = 1'b0;
    #1;
    check_level("SNAP_BUSY in reset", snap_busy, 1'b0);
    check_level("SNAP_COMPLETE in reset", snap_complete, 1'b0);
    #40;
    raw_rst_n = 1'b1;
    modelling = 1'b0;
    repeat (40) @(negedge clk);
    check_level("SNAP_COMPLETE after an aborted capture", snap_complete, 1'b0);

    $display("orr_snap_tb: third capture after the reset");
    start_capture();
    while (snap_busy) @(negedge clk);
    modelling = 1'b0;
    check_level("SNAP_COMPLETE", snap_complete, 1'b1);
    repeat (4) @(negedge clk);
    read_back();

    if (errors == 0) begin
      $display("PASS orr_snap_tb");
      $finish;
    end else begin
      $display("FAIL orr_snap_tb with %0d errors", errors);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #1000000;
    $display("FAIL orr_snap_tb watchdog");
    $fatal(1);
  end

endmodule
