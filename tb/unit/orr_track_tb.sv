// Tracking unit testbench
`timescale 1ns/1ps
module orr_track_tb;

  localparam int PARTNER = 5;
  localparam int SHIFT = 2;
  localparam int LOCK_AFTER = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        handoff = 1'b0;
  logic [31:0] handoff_code = '0;
  logic        err_valid = 1'b0;
  logic [15:0] pll_error;
  logic [7:0]  bb_i0;
  logic [7:0]  bb_q0;
  logic [7:0]  bb_i1;
  logic [7:0]  bb_q1;
  logic        trk_code_ack;
  logic [31:0] trk_code_word;
  logic [1:0]  track_state;
  logic        dump_valid;
  logic        dump_lock;
  logic [23:0] prompt_i;
  logic [23:0] prompt_q;
  logic [31:0] code_phase;
  logic        trk_code_req;
  logic [4:0]  trk_code_index;
  logic        acq_code_ack;
  logic [31:0] acq_code_word;
  logic        mem_select;
  logic [7:0]  mem_addr;
  logic [31:0] mem_rdata;
  logic        load_select = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [31:0] load_data = '0;
  logic [31:0] load_rdata;

  logic [1023:0] code;
  int          cycle = 0;
  int          errors = 0;
  int          dumps = 0;
  logic [31:0] true_start;
  logic [31:0] phase_log [0:3];
  logic [3:0]  block_log [0:3];
  bit          lock_seen;
  bit          running;
  int          first_cycle = 1 << 30;
  logic [7:0]  bb_log [0:3];
  longint      sum [0:5];
  longint      closed [0:5];
  int          expected_rate;
  bit          rate_pending;
  int          rate_due;
  int          rates_checked = 0;

  always #6.1 clk = ~clk;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  function automatic int noise(int c, int lane);
    int h;
    h = c * 1103515245 + lane * 747796405 + 12345;
    h = h ^ (h >>> 13);
    h = h * 1274126177;
    return ((h >>> 16) & 32'h1f) - 16;
  endfunction

  function automatic int chip_of(logic [31:0] phase);
    return code[phase[31:22]] ? -1 : 1;
  endfunction

  // receive the code with no Doppler
  function automatic int sample(int c, int lane);
    logic [31:0] phase;
    phase = true_start + 32'(2 * c + lane / 2) * 32'h0004_0000;
    return noise(c, lane) + ((lane % 2 == 0) ? 40 : 10) * chip_of(phase);
  endfunction

  // report a large carrier error for the first 30 dumps, so pull-in lasts
  assign pll_error = (dumps < 30) ? 16'd5000 : 16'd100;

  always_comb begin
    bb_i0 = 8'(sample(cycle, 0));
    bb_q0 = 8'(sample(cycle, 1));
    bb_i1 = 8'(sample(cycle, 2));
    bb_q1 = 8'(sample(cycle, 3));
  end

  orr_track dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .stop_cmd      (1'b0),
    .acq_start     (1'b0),
    .acq_busy      (1'b0),
    .handoff       (handoff),
    .handoff_code  (handoff_code),
    .bb_valid      (1'b1),
    .bb_i0         (bb_i0),
    .bb_q0         (bb_q0),
    .bb_i1         (bb_i1),
    .bb_q1         (bb_q1),
    .dll_shift     (4'(SHIFT)),
    .lock_count    (8'(LOCK_AFTER)),
    .pll_err       (pll_error),
    .err_valid     (err_valid),
    .trk_code_ack  (trk_code_ack),
    .trk_code_word (trk_code_word),
    .track_state   (track_state),
    .dump_valid    (dump_valid),
    .dump_lock     (dump_lock),
    .prompt_i      (prompt_i),
    .prompt_q      (prompt_q),
    .code_phase    (code_phase),
    .trk_code_req  (trk_code_req),
    .trk_code_index(trk_code_index)
  );

  orr_code_port u_code_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .partner       (3'(PARTNER)),
    .trk_code_req  (trk_code_req),
    .trk_code_index(trk_code_index),
    .acq_code_req  (1'b0),
    .acq_code_index(5'd0),
    .mem_rdata     (mem_rdata),
    .trk_code_ack  (trk_code_ack),
    .trk_code_word (trk_code_word),
    .acq_code_ack  (acq_code_ack),
    .acq_code_word (acq_code_word),
    .mem_select    (mem_select),
    .mem_addr      (mem_addr)
  );

  sram_256x32 u_code (
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .clk_0    (clk),
    .select_0 (load_select),
    .write_0  (1'b1),
    .wmask_0  (4'hf),
    .addr_0   (load_addr),
    .wdata_0  (load_data),
    .rdata_0  (load_rdata),
    .clk_1    (clk),
    .select_1 (mem_select),
    .addr_1   (mem_addr),
    .rdata_1  (mem_rdata)
  );

  // model the sums from the phases that the NCO shows, and check every dump
  always @(posedge clk) begin
    logic [31:0] p;
    logic [31:0] p1;
    int rate;
    bit boundary;
    int magnitude_e;
    int magnitude_l;
    longint ae_i;
    longint ae_q;
    longint al_i;
    longint al_q;
    if (cycle - 1 >= first_cycle) begin
      // the rate of this cycle shows in the next phase, so work one cycle behind
      p = phase_log[0];
      rate = (int'(code_phase - p) - 524288) / 2;
      p1 = p + 32'h0004_0000 + 32'(rate);
      boundary = (lock_seen ? (p[31:28] == 4'd0 && block_log[0] == 4'd15) : (p[31:28] != block_log[0]));
      if (cycle - 1 > first_cycle && boundary) begin
        for (int j = 0; j < 6; j++) begin
          closed[j] = sum[j];
          sum[j] = 0;
        end
        dumps++;
        // expect the dump four cycles after the boundary cycle
        fork
          begin
            repeat (2) @(posedge clk);
            #1;
            if (!dump_valid) begin
              $display("FAIL no dump 4 cycles after the boundary at cycle %0d", cycle - 4);
              errors++;
            end else if (32'(prompt_i) !== 32'(closed[2]) || 32'(prompt_q) !== 32'(closed[3])) begin
              $display("FAIL dump %0d prompt %0d %0d, expected %0d %0d", dumps, $signed(prompt_i), $signed(prompt_q), closed[2], closed[3]);
              errors++;
            end
          end
        join_none
        ae_i = closed[0] < 0 ? -closed[0] : closed[0];
        ae_q = closed[1] < 0 ? -closed[1] : closed[1];
        al_i = closed[4] < 0 ? -closed[4] : closed[4];
        al_q = closed[5] < 0 ? -closed[5] : closed[5];
        magnitude_e = int'((ae_i > ae_q ? ae_i : ae_q) + ((ae_i > ae_q ? ae_q : ae_i) >> 1));
        magnitude_l = int'((al_i > al_q ? al_i : al_q) + ((al_i > al_q ? al_q : al_i) >> 1));
        if (magnitude_e + magnitude_l == 0) begin
          expected_rate = 0;
        end else begin
          expected_rate = (longint'(1024) * (magnitude_e - magnitude_l)) / (magnitude_e + magnitude_l);
          expected_rate = expected_rate >>> SHIFT;
        end
        rate_pending = 1'b1;
        rate_due = cycle - 1 + 60;
      end
      for (int s = 0; s < 2; s++) begin
        logic [31:0] ps;
        ps = (s == 0) ? p : p1;
        sum[0] += chip_of(ps + 32'h0020_0000) * $signed(s == 0 ? bb_log[0] : bb_log[2]);
        sum[1] += chip_of(ps + 32'h0020_0000) * $signed(s == 0 ? bb_log[1] : bb_log[3]);
        sum[2] += chip_of(ps) * $signed(s == 0 ? bb_log[0] : bb_log[2]);
        sum[3] += chip_of(ps) * $signed(s == 0 ? bb_log[1] : bb_log[3]);
        sum[4] += chip_of(ps - 32'h0020_0000) * $signed(s == 0 ? bb_log[0] : bb_log[2]);
        sum[5] += chip_of(ps - 32'h0020_0000) * $signed(s == 0 ? bb_log[1] : bb_log[3]);
      end
      // expect the new rate 60 cycles after the boundary
      if (rate_pending && cycle - 1 == rate_due) begin
        rate_pending = 1'b0;
        rates_checked++;
        if (rate != expected_rate) begin
          $display("FAIL code rate %0d after dump %0d, expected %0d", rate, dumps, expected_rate);
          errors++;
        end
      end
    end
    phase_log[0] <= code_phase;
    block_log[0] <= phase_log[0][31:28];
    bb_log[0] <= bb_i0;
    bb_log[1] <= bb_q0;
    bb_log[2] <= bb_i1;
    bb_log[3] <= bb_q1;
    lock_seen <= (track_state == 2'd3);
  end

  // answer each dump with a small phase error, as the carrier loop would
  always @(posedge clk) begin
    if (dump_valid) begin
      fork
        begin
          repeat (20) @(posedge clk);
          #1 err_valid = 1'b1;
          @(posedge clk);
          #1 err_valid = 1'b0;
        end
      join_none
    end
  end

  initial begin
    int lock_dumps;
    int start_cycle;
    int error_now;
    for (int w = 0; w < 32; w++) begin
      code[w * 32 +: 32] = $urandom();
    end
    true_start = 32'h1234_5678;
    repeat (3) @(negedge clk);
    for (int w = 0; w < 32; w++) begin
      load_select = 1'b1;
      load_addr = 8'(PARTNER * 32 + w);
      load_data = code[w * 32 +: 32];
      @(negedge clk);
    end
    load_select = 1'b0;
    rst_n = 1'b1;
    enable = 1'b1;
    repeat (100) @(negedge clk);

    // hand off half a chip early
    handoff = 1'b1;
    handoff_code = true_start + 32'(2 * (cycle + 1)) * 32'h0004_0000 + 32'h0020_0000;
    @(negedge clk);
    handoff = 1'b0;
    $display("hand-off at cycle %0d with a code error of half a chip", cycle - 1);

    // follow the sums from the first cycle with both code words, six cycles after the hand-off
    for (int j = 0; j < 6; j++) begin
      sum[j] = 0;
    end
    first_cycle = cycle + 6;

    // run pull-in and watch the code error shrink
    repeat (40 * 512) @(negedge clk);
    error_now = int'(code_phase - (true_start + 32'(2 * cycle) * 32'h0004_0000));
    $display("after %0d dumps the code error is %0d (1/1024 chip units)", dumps, error_now / 4096);
    if (error_now > 262144 || error_now < -262144) begin
      $display("FAIL code error above a sixteenth of a chip");
      errors++;
    end
    if (track_state != 2'd3) begin
      $display("FAIL state %0d, expected lock", track_state);
      errors++;
    end

    // in lock, dumps come once a code period
    lock_dumps = dumps;
    repeat (3 * 8192) @(negedge clk);
    if (dumps - lock_dumps < 2 || dumps - lock_dumps > 4) begin
      $display("FAIL %0d dumps in three code periods of lock", dumps - lock_dumps);
      errors++;
    end else begin
      $display("  ok %0d dumps in three code periods of lock", dumps - lock_dumps);
    end
    $display("  %0d code rates checked", rates_checked);
    if (dumps < 30 + LOCK_AFTER) begin
      $display("FAIL only %0d dumps", dumps);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "orr_track_tb failed");
    end
    $finish;
  end

endmodule
