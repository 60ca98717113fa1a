// Front end unit testbench
`timescale 1ns/1ps
module orr_frontend_tb;

  localparam int LATENCY = 6;
  localparam real PI = 3.14159265358979323846;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [31:0] carr_word = '0;
  logic        pair_valid;
  logic [7:0]  pair_s0;
  logic [7:0]  pair_s1;
  logic        bb_valid;
  logic [7:0]  bb_i0;
  logic [7:0]  bb_q0;
  logic [7:0]  bb_i1;
  logic [7:0]  bb_q1;
  logic [31:0] bb_carr_phase;
  logic [23:0] bb_carr_cycles;
  logic [7:0]  table_index = '0;
  logic signed [5:0] table_cos;
  logic signed [5:0] table_sin_negated;

  int errors = 0;
  int checked = 0;

  orr_frontend dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .carr_word     (carr_word),
    .pair_valid    (pair_valid),
    .pair_s0       (pair_s0),
    .pair_s1       (pair_s1),
    .bb_valid      (bb_valid),
    .bb_i0         (bb_i0),
    .bb_q0         (bb_q0),
    .bb_i1         (bb_i1),
    .bb_q1         (bb_q1),
    .bb_carr_phase (bb_carr_phase),
    .bb_carr_cycles(bb_carr_cycles)
  );

  sincos_table table_alone (
    .clk        (clk),
    .index      (table_index),
    .cos_value  (table_cos),
    .sin_negated(table_sin_negated)
  );

  always #6.1 clk = ~clk;

  // round half away from zero
  function automatic int round_away(input real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic int cos_of(input int k);
    return round_away(31.0 * $cos(2.0 * PI * k / 256.0));
  endfunction

  function automatic int sin_of(input int k);
    return round_away(31.0 * $sin(2.0 * PI * k / 256.0));
  endfunction

  function automatic int shift_down(input int value);
    return (value >= 0) ? value / 32 : -((-value + 31) / 32);
  endfunction

  typedef struct {
    logic        valid;
    logic [7:0]  i0;
    logic [7:0]  q0;
    logic [7:0]  i1;
    logic [7:0]  q1;
    logic [31:0] phase;
    logic [23:0] cycles;
  } expected_t;

  expected_t expected_queue[$];
  logic [31:0] theta = '0;
  logic [23:0] wraps = '0;
  logic        running = 1'b0;

  // model each pair at the edge that takes it
  always @(posedge clk) begin
    if (rst_n) begin
      expected_t entry;
      int x0;
      int x1;
      int k0;
      int k1;
      logic [32:0] sum;
      x0 = smp_valid ? int'($signed(smp_data[7:0])) : 0;
      x1 = smp_valid ? int'($signed(smp_data[15:8])) : 0;
      k0 = int'(theta[31:24]);
      k1 = int'(32'(theta + carr_word) >> 24);
      entry.valid = smp_valid;
      entry.i0 = 8'(shift_down(x0 * cos_of(k0)));
      entry.q0 = 8'(shift_down(-x0 * sin_of(k0)));
      entry.i1 = 8'(shift_down(x1 * cos_of(k1)));
      entry.q1 = 8'(shift_down(-x1 * sin_of(k1)));
      entry.phase = theta;
      entry.cycles = wraps;
      expected_queue.push_back(entry);
      sum = {1'b0, theta} + {1'b0, carr_word[30:0], 1'b0};
      theta = sum[31:0];
      wraps = wraps + 24'(sum[32]);
      running = 1'b1;
    end
  end

  // compare the baseband six edges later, and the pair at once
  always @(posedge clk) begin
    #1;
    if (running) begin
      if (pair_valid !== smp_valid_seen || pair_s0 !== pair_s0_seen || pair_s1 !== pair_s1_seen) begin
        $display("FAIL pair register: valid %b s0 %h s1 %h", pair_valid, pair_s0, pair_s1);
        errors++;
      end
    end
    if (expected_queue.size() > LATENCY) begin
      expected_t entry;
      entry = expected_queue.pop_front();
      checked++;
      if (bb_valid !== entry.valid || bb_i0 !== entry.i0 || bb_q0 !== entry.q0 || bb_i1 !== entry.i1 ||
          bb_q1 !== entry.q1 || bb_carr_phase !== entry.phase || bb_carr_cycles !== entry.cycles) begin
        if (errors < 10) begin
          $display("FAIL baseband %0d: got %b %h %h %h %h %h %h, expected %b %h %h %h %h %h %h", checked,
                   bb_valid, bb_i0, bb_q0, bb_i1, bb_q1, bb_carr_phase, bb_carr_cycles, entry.valid, entry.i0,
                   entry.q0, entry.i1, entry.q1, entry.phase, entry.cycles);
        end
        errors++;
      end
    end
  end

  logic       smp_valid_seen;
  logic [7:0] pair_s0_seen;
  logic [7:0] pair_s1_seen;

  always @(posedge clk) begin
    smp_valid_seen <= smp_valid;
    pair_s0_seen <= smp_valid ? smp_data[7:0] : 8'd0;
    pair_s1_seen <= smp_valid ? smp_data[15:8] : 8'd0;
  end

  initial begin
    int table_errors;
    table_errors = 0;

    // check the table against the sine and cosine
    $display("checking the 256 table entries");
    for (int k = 0; k < 256; k++) begin
      @(negedge clk);
      table_index = 8'(k);
      @(negedge clk);
      @(negedge clk);
      @(negedge clk);
      if (int'(table_cos) != cos_of(k) || int'(table_sin_negated) != -sin_of(k)) begin
        $display("FAIL table %0d: cos %0d sin %0d, expected %0d %0d", k, table_cos, -table_sin_negated,
                 cos_of(k), sin_of(k));
        table_errors++;
      end
    end
    errors += table_errors;

    // release reset and run samples with changing carrier words
    $display("running samples through the front end");
    repeat (3) @(negedge clk);
    carr_word = 32'h1234_5679;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);
      smp_data = 16'($urandom);
      smp_valid = ($urandom_range(0, 9) != 0);
      if (cycle % 500 == 0) begin
        carr_word = $urandom;
      end
      if (cycle == 3000) begin
        carr_word = 32'hFFFF_FFFF;
      end
      if (cycle >= 5000 && cycle < 5300) begin
        smp_data = {8'h80, 8'h80};
        smp_valid = 1'b1;
      end
    end
    repeat (LATENCY + 2) @(negedge clk);

    $display("checked %0d baseband cycles, %0d errors", checked, errors);
    if (errors == 0 && checked > 5000) begin
      $display("PASS orr_frontend");
      $finish;
    end else begin
      $display("FAIL orr_frontend");
      $fatal(1);
    end
  end

endmodule
