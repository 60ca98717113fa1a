// Code tracking
module orr_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        stop_cmd,
  input  logic        acq_start,
  input  logic        acq_busy,
  input  logic        handoff,
  input  logic [31:0] handoff_code,
  input  logic        bb_valid,
  input  logic [7:0]  bb_i0,
  input  logic [7:0]  bb_q0,
  input  logic [7:0]  bb_i1,
  input  logic [7:0]  bb_q1,
  input  logic [3:0]  dll_shift,
  input  logic [7:0]  lock_count,
  input  logic [15:0] pll_err,
  input  logic        err_valid,
  input  logic        err_lock,
  input  logic        trk_code_ack,
  input  logic [31:0] trk_code_word,
  output logic [1:0]  track_state,
  output logic [1:0]  tracking_state,
  output logic        dump_valid,
  output logic        dump_lock,
  output logic        lock_dump_good,
  output logic        lock_dump_bad,
  output logic [23:0] prompt_i,
  output logic [23:0] prompt_q,
  output logic [31:0] code_phase,
  output logic        trk_code_req,
  output logic [4:0]  trk_code_index
);

  typedef enum logic [1:0] {
    STATE_IDLE = 2'd0,
    STATE_PULL = 2'd2,
    STATE_LOCK = 2'd3
  } state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE  = 2'd0,
    FETCH_FIRST = 2'd1,
    FETCH_NEXT  = 2'd2,
    FETCH_READY = 2'd3
  } fetch_t;

  state_t      state;
  fetch_t      fetch;
  logic        stop;
  logic [11:0] rate;
  logic [31:0] phase_next;
  logic [10:0] sample1_top;
  logic [3:0]  block_before;
  logic        boundary;
  logic        running;
  logic        running_before;

  logic [4:0]  base;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [63:0] window;
  logic [4:0]  late_word;
  logic        window_shift;

  logic [10:0] s1_prompt0;
  logic [10:0] s1_prompt1;
  logic        s1_run;
  logic        s1_first;
  logic        s1_dump;
  logic        s1_lock;
  logic [7:0]  s1_i0;
  logic [7:0]  s1_q0;
  logic [7:0]  s1_i1;
  logic [7:0]  s1_q1;
  logic [5:0]  s1_early0;
  logic [5:0]  s1_early1;
  logic [5:0]  s1_late0;
  logic [5:0]  s1_late1;

  logic        s2_run;
  logic        dump_pending;
  logic        s2_first;
  logic        s2_dump;
  logic        s2_lock;
  logic [7:0]  s2_i0;
  logic [7:0]  s2_q0;
  logic [7:0]  s2_i1;
  logic [7:0]  s2_q1;
  logic [5:0]  s2_chips;

  logic [23:0] early_i;
  logic [23:0] early_q;
  logic [23:0] late_i;
  logic [23:0] late_q;

  logic        error_small;
  logic        error_large;
  logic [7:0]  good_dumps;
  logic [2:0]  bad_dumps;
  logic [8:0]  lock_needed;

  assign stop = stop_cmd | acq_start | ~enable;

  // advance the code NCO by two samples a cycle
  assign phase_next = code_phase + 32'h0008_0000 + {{19{rate[11]}}, rate, 1'b0};
  assign sample1_top = 11'((code_phase + 32'h0004_0000 + {{20{rate[11]}}, rate}) >> 21);

  // hold the NCO while not tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase <= 32'd0;
    end else if (handoff) begin
      code_phase <= handoff_code;
    end else if ((state == STATE_PULL) | (state == STATE_LOCK)) begin
      code_phase <= phase_next;
    end
  end

  // fetch the two words under the late chip of sample 0, then one ahead
  assign late_word = 5'((handoff_code - 32'h0020_0000) >> 27);
  assign window_shift = (fetch == FETCH_READY) & (5'((s1_prompt0 - 11'd1) >> 6) != base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= FETCH_IDLE;
      trk_code_req <= 1'b0;
    end else if (handoff) begin
      fetch <= FETCH_FIRST;
      trk_code_req <= 1'b1;
    end else if (stop) begin
      fetch <= FETCH_IDLE;
      trk_code_req <= 1'b0;
    end else begin
      trk_code_req <= window_shift | (fetch == FETCH_FIRST && trk_code_ack);
      if (fetch == FETCH_FIRST && trk_code_ack) begin
        fetch <= FETCH_NEXT;
      end else if (fetch == FETCH_NEXT && trk_code_ack) begin
        fetch <= FETCH_READY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      base <= late_word;
      trk_code_index <= late_word;
    end else if (window_shift) begin
      base <= base + 5'd1;
      trk_code_index <= base + 5'd2;
      word_a <= word_b;
    end else if (fetch == FETCH_FIRST && trk_code_ack) begin
      trk_code_index <= base + 5'd1;
      word_a <= trk_code_word;
    end else if (trk_code_ack) begin
      word_b <= trk_code_word;
    end
  end

  // find the dump boundaries of the prompt phase
  assign running = ((state == STATE_PULL) | (state == STATE_LOCK)) & (fetch == FETCH_READY) & ~stop;
  assign boundary = (state == STATE_LOCK) ? (code_phase[31:28] == 4'd0 && block_before == 4'd15)
                                          : (code_phase[31:28] != block_before);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_before <= 1'b0;
      s1_run <= 1'b0;
      s2_run <= 1'b0;
      dump_pending <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      running_before <= running;
      s1_run <= running;
      s2_run <= s1_run & ~stop;
      dump_pending <= s2_run & s2_dump & ~s2_first & ~stop;
      dump_valid <= dump_pending & ~stop;
    end
  end

  // stage 1: phases of both samples and the baseband
  always_ff @(posedge clk) begin
    block_before <= code_phase[31:28];
    s1_prompt0 <= code_phase[31:21];
    s1_prompt1 <= sample1_top;
    s1_first <= ~running_before;
    s1_dump <= boundary;
    s1_lock <= (state == STATE_LOCK);
    s1_i0 <= bb_valid ? bb_i0 : 8'd0;
    s1_q0 <= bb_valid ? bb_q0 : 8'd0;
    s1_i1 <= bb_valid ? bb_i1 : 8'd0;
    s1_q1 <= bb_valid ? bb_q1 : 8'd0;
  end

  // stage 2: chips at half a chip either side of the prompt
  assign s1_early0 = 6'((s1_prompt0 + 11'd1) >> 1);
  assign s1_early1 = 6'((s1_prompt1 + 11'd1) >> 1);
  assign s1_late0 = 6'((s1_prompt0 - 11'd1) >> 1);
  assign s1_late1 = 6'((s1_prompt1 - 11'd1) >> 1);
  assign window = {word_b, word_a};

  function automatic logic chip_at(input logic [63:0] words, input logic first_odd, input logic [5:0] index);
    return words[{index[5] ^ first_odd, index[4:0]}];
  endfunction

  always_ff @(posedge clk) begin
    s2_chips[0] <= chip_at(window, base[0], s1_early0);
    s2_chips[1] <= chip_at(window, base[0], s1_early1);
    s2_chips[2] <= chip_at(window, base[0], s1_prompt0[6:1]);
    s2_chips[3] <= chip_at(window, base[0], s1_prompt1[6:1]);
    s2_chips[4] <= chip_at(window, base[0], s1_late0);
    s2_chips[5] <= chip_at(window, base[0], s1_late1);
    s2_first <= s1_first;
    s2_dump <= s1_dump;
    s2_lock <= s1_lock;
    s2_i0 <= s1_i0;
    s2_q0 <= s1_q0;
    s2_i1 <= s1_i1;
    s2_q1 <= s1_q1;
  end

  // stage 3: early, prompt and late sums
  track_correlator u_early (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (s2_run),
    .restart(s2_dump | s2_first),
    .dump   (s2_dump & ~s2_first),
    .chip0  (s2_chips[0]),
    .chip1  (s2_chips[1]),
    .bb_i0  (s2_i0),
    .bb_q0  (s2_q0),
    .bb_i1  (s2_i1),
    .bb_q1  (s2_q1),
    .dump_i (early_i),
    .dump_q (early_q)
  );

  track_correlator u_prompt (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (s2_run),
    .restart(s2_dump | s2_first),
    .dump   (s2_dump & ~s2_first),
    .chip0  (s2_chips[2]),
    .chip1  (s2_chips[3]),
    .bb_i0  (s2_i0),
    .bb_q0  (s2_q0),
    .bb_i1  (s2_i1),
    .bb_q1  (s2_q1),
    .dump_i (prompt_i),
    .dump_q (prompt_q)
  );

  track_correlator u_late (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (s2_run),
    .restart(s2_dump | s2_first),
    .dump   (s2_dump & ~s2_first),
    .chip0  (s2_chips[4]),
    .chip1  (s2_chips[5]),
    .bb_i0  (s2_i0),
    .bb_q0  (s2_q0),
    .bb_i1  (s2_i1),
    .bb_q1  (s2_q1),
    .dump_i (late_i),
    .dump_q (late_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_lock <= 1'b0;
    end else begin
      dump_lock <= s2_lock;
    end
  end

  // steer the code rate from early and late
  track_dll u_dll (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (handoff),
    .start  (dump_valid),
    .early_i(early_i),
    .early_q(early_q),
    .late_i (late_i),
    .late_q (late_q),
    .shift  (dll_shift),
    .rate   (rate)
  );

  // judge the phase error of each dump for lock
  assign error_small = ($signed(pll_err) > -16'sd4096) && ($signed(pll_err) < 16'sd4096);
  assign error_large = ($signed(pll_err) <= -16'sd8192) || ($signed(pll_err) >= 16'sd8192);
  assign lock_needed = (lock_count == 8'd0) ? 9'd1 : {1'b0, lock_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      good_dumps <= 8'd0;
      bad_dumps <= 3'd0;
    end else if (handoff) begin
      state <= STATE_PULL;
      good_dumps <= 8'd0;
      bad_dumps <= 3'd0;
    end else if (stop) begin
      state <= STATE_IDLE;
    end else if (err_valid && state == STATE_PULL) begin
      if (!error_small) begin
        good_dumps <= 8'd0;
      end else if ({1'b0, good_dumps} + 9'd1 >= lock_needed) begin
        state <= STATE_LOCK;
        good_dumps <= 8'd0;
      end else begin
        good_dumps <= good_dumps + 8'd1;
      end
    end else if (err_valid && state == STATE_LOCK) begin
      if (!error_large) begin
        bad_dumps <= 3'd0;
      end else if (bad_dumps == 3'd3) begin
        state <= STATE_PULL;
        bad_dumps <= 3'd0;
      end else begin
        bad_dumps <= bad_dumps + 3'd1;
      end
    end
  end

  // judge lock dumps by the pull-in bound for the held count
  assign lock_dump_good = err_valid & err_lock & error_small;
  assign lock_dump_bad = err_valid & err_lock & ~error_small;

  assign track_state = acq_busy ? 2'd1 : state;
  assign tracking_state = state;

endmodule
