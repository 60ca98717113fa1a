// Carrier loop
module orr_carrier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] carr_nom,
  input  logic [1:0]  track_state,
  input  logic        dump_valid,
  input  logic        dump_lock,
  input  logic [23:0] prompt_i,
  input  logic [23:0] prompt_q,
  input  logic        handoff,
  input  logic [31:0] handoff_offset,
  input  logic        acq_active,
  input  logic [31:0] acq_offset,
  input  logic [23:0] carr_gains,
  input  logic [15:0] slip_limit,
  output logic [31:0] carr_word,
  output logic [31:0] freq_offset,
  output logic [15:0] pll_err,
  output logic        err_valid,
  output logic        err_lock,
  output logic        slip,
  output logic [15:0] slip_count
);

  // Cycles from dump_valid to the new carrier word, at most 24 for the filter gains
  localparam int WORD_LATENCY = 23;

  logic        lock_q;
  logic        applied_q;
  logic [31:0] carr_word_q;
  logic [31:0] freq_offset_q;

  logic        phase_valid;
  logic [14:0] phase;
  logic        offset_valid;
  logic [31:0] loop_offset;
  logic [31:0] selected_offset;

  // remember the kind of dump in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
    end else if (dump_valid) begin
      lock_q <= dump_lock;
    end
  end

  // give the kind of the dump whose error is out
  // Dumps leave tracking hundreds of cycles apart, so the kind still holds
  // when err_valid comes 21 cycles after dump_valid.
  assign err_lock = lock_q;

  // angle of the prompt
  cordic_atan u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (dump_valid),
    .cancel(handoff),
    .in_i  (prompt_i),
    .in_q  (prompt_q),
    .done  (phase_valid),
    .phase (phase)
  );

  // errors, slips and filter
  carrier_filter u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase_valid   (phase_valid),
    .phase         (phase),
    .lock          (lock_q),
    .handoff       (handoff),
    .handoff_offset(handoff_offset),
    .carr_gains    (carr_gains),
    .slip_limit    (slip_limit),
    .err_valid     (err_valid),
    .pll_err       (pll_err),
    .slip          (slip),
    .slip_count    (slip_count),
    .offset_valid  (offset_valid),
    .offset        (loop_offset)
  );

  // choose the offset for the state
  always_comb begin
    if (acq_active) begin
      selected_offset = acq_offset;
    end else if (handoff) begin
      selected_offset = handoff_offset;
    end else if (track_state == 2'd0) begin
      selected_offset = 32'd0;
    end else begin
      selected_offset = loop_offset;
    end
  end

  // register the carrier word
  always_ff @(posedge clk) begin
    carr_word_q <= carr_nom + selected_offset;
    freq_offset_q <= selected_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_q <= 1'b0;
    end else begin
      applied_q <= offset_valid;
    end
  end

  // check the loop delay from dump to carrier word
  word_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(dump_valid, WORD_LATENCY) |-> applied_q
  );

  assign carr_word = carr_word_q;
  assign freq_offset = freq_offset_q;

endmodule
