// Time transfer bench
`timescale 1ns/1ps
module orr_time_tb;

  // clocks, each with its own run switch
  logic clk_smp = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_pay = 1'b0;
  logic smp_run = 1'b1;
  logic ref_run = 1'b1;
  logic pay_run = 1'b1;

  always #6.1 if (smp_run) clk_smp = ~clk_smp;
  initial begin
    #2.3;
    forever #12.2 if (ref_run) clk_ref = ~clk_ref;
  end
  initial begin
    #4.9;
    forever #10.0 if (pay_run) clk_pay = ~clk_pay;
  end

  // resets and heartbeats as the top builds them
  logic raw_rst_smp_n = 1'b0;
  logic raw_rst_ref_n = 1'b0;
  logic raw_rst_pay_n = 1'b0;
  logic rst_smp_n;
  logic rst_ref_n;
  logic rst_pay_n;
  logic beat_smp;
  logic beat_pay;

  reset_sync u_smp_reset (.clk(clk_smp), .rst_async_n(raw_rst_smp_n), .test_mode(1'b0), .rst_n(rst_smp_n));
  reset_sync u_ref_reset (.clk(clk_ref), .rst_async_n(raw_rst_ref_n), .test_mode(1'b0), .rst_n(rst_ref_n));
  reset_sync u_pay_reset (.clk(clk_pay), .rst_async_n(raw_rst_pay_n), .test_mode(1'b0), .rst_n(rst_pay_n));
  heartbeat u_smp_beat (.clk(clk_smp), .rst_n(rst_smp_n), .beat(beat_smp));
  heartbeat u_pay_beat (.clk(clk_pay), .rst_n(rst_pay_n), .beat(beat_pay));

  // stimulus
  logic        dump_valid = 1'b0;
  logic        prompt_sign = 1'b0;
  logic [1:0]  track_state = 2'd3;
  logic        sync_enable = 1'b0;
  logic [31:0] sync_word = 32'h0000_002D;
  logic [5:0]  sync_len = 6'd8;
  logic        capture_cmd = 1'b0;
  logic        slip = 1'b0;
  logic [31:0] cycle = 32'd0;
  logic        rec_ready = 1'b0;

  logic        time_valid;
  logic        ref_stopped;
  logic        fifo_closed;
  logic        fifo_full;
  logic [6:0]  fifo_level;
  logic [15:0] records_committed;
  logic [15:0] records_refused;
  logic        rec0_select;
  logic        rec0_write;
  logic [7:0]  rec0_addr;
  logic [31:0] rec0_wdata;
  logic [31:0] rec0_rdata;
  logic [47:0] time_count;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic [31:0] delivered;
  logic [6:0]  pay_level;
  logic        rec1_select;
  logic [7:0]  rec1_addr;
  logic [31:0] rec1_rdata;

  function automatic logic [31:0] carrier_of(input logic [31:0] code);
    return code * 32'h9E37_79B9;
  endfunction

  orr_time dut (
    .clk_smp(clk_smp), .rst_smp_n(rst_smp_n), .dump_valid(dump_valid), .dump_lock(1'b1),
    .prompt_sign(prompt_sign), .track_state(track_state), .sync_enable(sync_enable),
    .sync_word(sync_word), .sync_len(sync_len), .capture_cmd(capture_cmd), .slip(slip),
    .code_phase(cycle), .carr_phase(carrier_of(cycle)), .carr_cycles(cycle[23:0] ^ 24'h5A_5A5A),
    .rec0_rdata(rec0_rdata), .clk_ref(clk_ref), .rst_ref_n(rst_ref_n), .clk_pay(clk_pay),
    .rst_pay_n(rst_pay_n), .rec_ready(rec_ready), .rec1_rdata(rec1_rdata), .test_mode(1'b0),
    .raw_rst_smp_n(raw_rst_smp_n), .raw_rst_ref_n(raw_rst_ref_n), .raw_rst_pay_n(raw_rst_pay_n),
    .beat_smp(beat_smp), .beat_pay(beat_pay), .time_valid(time_valid), .ref_stopped(ref_stopped),
    .fifo_closed(fifo_closed), .fifo_full(fifo_full), .fifo_level(fifo_level),
    .records_committed(records_committed), .records_refused(records_refused),
    .rec0_select(rec0_select), .rec0_write(rec0_write), .rec0_addr(rec0_addr),
    .rec0_wdata(rec0_wdata), .time_count(time_count), .rec_data(rec_data), .rec_valid(rec_valid),
    .delivered(delivered), .pay_level(pay_level), .rec1_select(rec1_select), .rec1_addr(rec1_addr)
  );

  sram_256x32 u_rec (
    .test_mode(1'b0), .scan_en(1'b0), .clk_0(clk_smp), .select_0(rec0_select), .write_0(rec0_write),
    .wmask_0(4'hF), .addr_0(rec0_addr), .wdata_0(rec0_wdata), .rdata_0(rec0_rdata),
    .clk_1(clk_pay), .select_1(rec1_select), .addr_1(rec1_addr), .rdata_1(rec1_rdata)
  );

  // expected records, keyed by capture cycle and source
  typedef struct {
    logic [7:0]  sequence_number;
    logic        inverted;
    logic [47:0] count;
    logic        time_valid;
    logic        slip;
    bit          taken;
  } expected_t;

  expected_t   expected [logic [32:0]];
  logic [7:0]  sequence_model = 8'd0;
  int          errors = 0;
  int          received = 0;
  logic [7:0]  last_sequence;
  bit          any_received = 1'b0;
  bit          have_first = 1'b0;
  logic [63:0] first_beat;
  logic        slip_model = 1'b0;

  // number every capture as the design must
  task automatic note_capture(input logic source, input logic inverted_flag);
    logic [32:0] key;
    key = {source, cycle};
    expected[key].sequence_number = sequence_model;
    expected[key].inverted = inverted_flag;
    expected[key].count = time_count;
    expected[key].time_valid = 1'b1;
    expected[key].slip = slip_model && !(source && expected.exists({1'b0, cycle}));
    expected[key].taken = 1'b0;
    sequence_model = sequence_model + 8'd1;
    slip_model = 1'b0;
  endtask

  // reassemble records at the link and check each one
  always @(posedge clk_pay or negedge rst_pay_n) begin
    if (!rst_pay_n) begin
      have_first <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      if (!have_first) begin
        first_beat <= rec_data;
        have_first <= 1'b1;
      end else begin
        have_first <= 1'b0;
        check_record({rec_data, first_beat});
      end
    end
  end

  task automatic check_record(input logic [127:0] record);
    logic [32:0] key;
    logic [31:0] code;
    logic [47:0] seen_time;
    code = record[95:64];
    key = {record[57], code};
    seen_time = record[47:0];
    received++;
    if (!expected.exists(key)) begin
      $display("FAIL record from cycle %0d source %0d was never captured", code, record[57]);
      errors++;
      return;
    end
    if (expected[key].taken) begin
      $display("FAIL record from cycle %0d delivered twice", code);
      errors++;
    end
    expected[key].taken = 1'b1;
    if (record[55:48] !== expected[key].sequence_number) begin
      $display("FAIL record %0d sequence %0d, expected %0d", code, record[55:48], expected[key].sequence_number);
      errors++;
    end
    if (any_received && record[55:48] - last_sequence == 8'd0) begin
      $display("FAIL sequence %0d repeated", record[55:48]);
      errors++;
    end
    last_sequence = record[55:48];
    any_received = 1'b1;
    if (record[127:96] !== {code[23:0] ^ 24'h5A_5A5A, carrier_of(code)[31:24]}) begin
      $display("FAIL record %0d carrier word %h", code, record[127:96]);
      errors++;
    end
    if (record[58] !== expected[key].inverted || record[60] !== 1'b1 || record[63:61] !== 3'd0) begin
      $display("FAIL record %0d flags %b", code, record[63:56]);
      errors++;
    end
    if (record[59] !== expected[key].slip) begin
      $display("FAIL record %0d slip %b, expected %b", code, record[59], expected[key].slip);
      errors++;
    end
    if (record[56] !== 1'b1 || seen_time >= expected[key].count || expected[key].count - seen_time > 48'd5) begin
      $display("FAIL record %0d time %0d valid %b against count %0d", code, seen_time, record[56], expected[key].count);
      errors++;
    end
  endtask

  // drive one capture command in the next clk_smp cycle
  task automatic command;
    @(negedge clk_smp);
    capture_cmd = 1'b1;
    note_capture(1'b1, 1'b0);
    @(negedge clk_smp);
    capture_cmd = 1'b0;
  endtask

  task automatic commands(input int number, input int spacing);
    repeat (number) begin
      command();
      repeat (spacing) @(negedge clk_smp);
    end
  endtask

  task automatic check_equal(input string what, input longint actual, input longint wanted);
    if (actual != wanted) begin
      $display("FAIL %s is %0d, expected %0d", what, actual, wanted);
      errors++;
    end
  endtask

  // clear everything and restart all domains
  task automatic restart_all;
    raw_rst_smp_n = 1'b0;
    raw_rst_ref_n = 1'b0;
    raw_rst_pay_n = 1'b0;
    rec_ready = 1'b0;
    #50;
    raw_rst_smp_n = 1'b1;
    raw_rst_ref_n = 1'b1;
    raw_rst_pay_n = 1'b1;
    expected.delete();
    sequence_model = 8'd0;
    any_received = 1'b0;
    received = 0;
    repeat (60) @(negedge clk_smp);
    if (fifo_closed || !time_valid) begin
      $display("FAIL FIFO closed or time invalid after reset");
      errors++;
    end
  endtask

  // count records that were captured, committed and never delivered
  function automatic int untaken;
    int number = 0;
    foreach (expected[key]) begin
      if (!expected[key].taken) number++;
    end
    return number;
  endfunction

  always @(posedge clk_smp) begin
    cycle <= cycle + 32'd1;
  end

  // bench model of the sync detector
  logic [31:0] symbols = 32'd0;
  int          fresh = 0;

  task automatic dump(input logic sign, input logic with_command);
    logic [31:0] window;
    logic        found;
    logic        found_inverted;
    @(negedge clk_smp);
    dump_valid = 1'b1;
    prompt_sign = sign;
    capture_cmd = with_command;
    symbols = {symbols[30:0], sign};
    fresh++;
    window = symbols & 32'h0000_00FF;
    found = window == sync_word[7:0];
    found_inverted = window == (~sync_word[7:0] & 32'hFF);
    if (sync_enable && fresh >= 8 && (found || found_inverted)) begin
      note_capture(1'b0, found_inverted);
      fresh = 0;
    end
    if (with_command) begin
      note_capture(1'b1, 1'b0);
    end
    @(negedge clk_smp);
    dump_valid = 1'b0;
    capture_cmd = 1'b0;
    repeat (14) @(negedge clk_smp);
  endtask

  task automatic send_word(input logic [7:0] word, input int command_at);
    for (int i = 7; i >= 0; i--) begin
      dump(word[i], i == command_at);
    end
  endtask

  // random back-pressure
  bit random_ready = 1'b0;
  always @(negedge clk_pay) begin
    if (random_ready) rec_ready <= 1'($urandom_range(0, 1));
  end

  int k;
  real offset;
  int before_records;

  initial begin
    $display("orr_time_tb: back-pressure");
    restart_all();
    random_ready = 1'b1;
    for (int i = 0; i < 150; i++) begin
      command();
      repeat ($urandom_range(10, 40)) @(negedge clk_smp);
    end
    repeat (400) @(negedge clk_smp);
    random_ready = 1'b0;
    check_equal("records received", received, 150);
    check_equal("DELIVERED", delivered, 150);
    check_equal("RECORDS committed", records_committed, 150);
    check_equal("RECORDS refused", records_refused, 0);
    check_equal("records left", untaken(), 0);

    $display("orr_time_tb: full");
    restart_all();
    commands(70, 12);
    repeat (100) @(negedge clk_smp);
    check_equal("RECORDS committed", records_committed, 65);
    check_equal("RECORDS refused", records_refused, 5);
    check_equal("FIFO_FULL", fifo_full, 1);
    check_equal("FIFO_LEVEL", fifo_level, 64);
    check_equal("PAY_LEVEL", pay_level, 64);
    rec_ready = 1'b1;
    repeat (1500) @(negedge clk_smp);
    check_equal("records received", received, 65);
    check_equal("records left", untaken(), 5);
    check_equal("FIFO_LEVEL", fifo_level, 0);

    $display("orr_time_tb: clk_pay stopped with records queued");
    restart_all();
    commands(5, 12);
    repeat (40) @(negedge clk_smp);
    check_equal("PAY_LEVEL", pay_level, 4);
    @(posedge clk_pay);
    #3;
    pay_run = 1'b0;
    repeat (40) @(negedge clk_smp);
    check_equal("FIFO_CLOSED", fifo_closed, 1);
    check_equal("FIFO_LEVEL", fifo_level, 0);
    before_records = records_refused;
    commands(2, 12);
    check_equal("refused while clk_pay stops", records_refused - before_records, 2);
    repeat (40) @(negedge clk_smp);
    pay_run = 1'b1;
    repeat (80) @(negedge clk_smp);
    check_equal("FIFO_CLOSED after the restart", fifo_closed, 0);
    rec_ready = 1'b1;
    repeat (40) @(negedge clk_smp);
    check_equal("records from before the stop", received, 1);
    commands(3, 20);
    repeat (100) @(negedge clk_smp);
    check_equal("records received", received, 4);
    check_equal("DELIVERED", delivered, 4);

    $display("orr_time_tb: clk_smp stopped with 20 records queued");
    restart_all();
    commands(20, 12);
    repeat (40) @(negedge clk_smp);
    #2;
    smp_run = 1'b0;
    repeat (100) @(negedge clk_pay);
    check_equal("records before rec_ready", received, 0);
    rec_ready = 1'b1;
    repeat (300) @(negedge clk_pay);
    check_equal("records received while clk_smp stops", received, 20);
    check_equal("PAY_LEVEL", pay_level, 0);
    smp_run = 1'b1;
    repeat (100) @(negedge clk_smp);
    check_equal("FIFO_CLOSED after the restart", fifo_closed, 0);
    commands(3, 20);
    repeat (100) @(negedge clk_smp);
    check_equal("records received", received, 23);

    $display("orr_time_tb: clk_smp stopped, heartbeat back before the drain");
    restart_all();
    commands(10, 12);
    repeat (40) @(negedge clk_smp);
    smp_run = 1'b0;
    repeat (30) @(negedge clk_pay);
    smp_run = 1'b1;
    repeat (200) @(negedge clk_smp);
    rec_ready = 1'b1;
    repeat (200) @(negedge clk_smp);
    check_equal("records kept in the output register", received, 1);
    commands(3, 20);
    repeat (100) @(negedge clk_smp);
    check_equal("records received", received, 4);

    $display("orr_time_tb: rst_pay_n between the two beats");
    restart_all();
    commands(3, 12);
    repeat (40) @(negedge clk_smp);
    @(negedge clk_pay);
    rec_ready = 1'b1;
    @(negedge clk_pay);
    rec_ready = 1'b0;
    raw_rst_pay_n = 1'b0;
    #1;
    check_equal("rec_valid in reset", rec_valid, 0);
    #45;
    raw_rst_pay_n = 1'b1;
    repeat (4) @(negedge clk_pay);
    check_equal("rec_valid while leaving reset", rec_valid, 0);
    repeat (60) @(negedge clk_smp);
    rec_ready = 1'b1;
    commands(3, 20);
    repeat (100) @(negedge clk_smp);
    check_equal("whole records after rst_pay_n", received, 3);
    check_equal("DELIVERED", delivered, 3);

    $display("orr_time_tb: rst_smp_n in each cycle of a record load");
    for (k = 0; k < 24; k++) begin
      restart_all();
      commands(2, 12);
      repeat (30) @(negedge clk_smp);
      rec_ready = 1'b1;
      while (received == 0) @(negedge clk_pay);
      rec_ready = 1'b0;
      repeat (k / 3) @(posedge clk_pay);
      offset = (k % 3 == 0) ? 0.1 : (k % 3 == 1) ? 9.0 : 19.8;
      #(offset);
      raw_rst_smp_n = 1'b0;
      #45;
      raw_rst_smp_n = 1'b1;
      rec_ready = 1'b1;
      repeat (100) @(negedge clk_smp);
      if (received != 1 && received != 2) begin
        $display("FAIL %0d records after a reset at step %0d", received, k);
        errors++;
      end
      check_equal("DELIVERED", delivered, received);
    end

    $display("orr_time_tb: sync words");
    restart_all();
    sync_enable = 1'b1;
    rec_ready = 1'b1;
    send_word(8'hA6, -1);
    send_word(8'h2D, -1);
    send_word(8'h0F, -1);
    send_word(8'hD2, -1);
    send_word(8'h2D, 0);
    slip = 1'b1;
    slip_model = 1'b1;
    @(negedge clk_smp);
    slip = 1'b0;
    send_word(8'h2D, -1);
    sync_enable = 1'b0;
    send_word(8'h2D, -1);
    repeat (100) @(negedge clk_smp);
    check_equal("records received", received, 5);
    check_equal("records left", untaken(), 0);

    if (errors == 0) begin
      $display("PASS orr_time_tb");
      $finish;
    end else begin
      $display("FAIL orr_time_tb with %0d errors", errors);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #20000000;
    $display("FAIL orr_time_tb watchdog");
    $fatal(1);
  end

endmodule
