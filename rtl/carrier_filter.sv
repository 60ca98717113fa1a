// Carrier loop filter and slip detector
module carrier_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_valid,
  input  logic [14:0] phase,
  input  logic        lock,
  input  logic        handoff,
  input  logic [31:0] handoff_offset,
  input  logic [23:0] carr_gains,
  input  logic [15:0] slip_limit,
  output logic        err_valid,
  output logic [15:0] pll_err,
  output logic        slip,
  output logic [15:0] slip_count,
  output logic        offset_valid,
  output logic [31:0] offset
);

  logic        err_valid_q;
  logic        slip_q;
  logic [15:0] slip_count_q;
  logic        offset_valid_q;
  logic        have_previous_q;
  logic        previous_lock_q;
  logic [14:0] previous_phase_q;
  logic [15:0] pll_err_q;
  logic [39:0] proportional_q;
  logic [39:0] integral_q;
  logic [39:0] frequency_q;
  logic [39:0] accumulator_q;
  logic [39:0] offset_sum;
  logic [31:0] offset_q;

  logic        first;
  logic [14:0] phase_step;
  logic [39:0] pll_error;
  logic [39:0] fll_error;
  logic [15:0] pll_magnitude;
  logic [3:0]  gain_proportional;
  logic [3:0]  gain_integral;
  logic [3:0]  gain_frequency;
  logic [39:0] accumulator_next;

  // Both errors are taken modulo half a cycle, so a data symbol's sign does not move them.
  assign first = !have_previous_q || (previous_lock_q != lock);
  assign phase_step = phase[14:0] - previous_phase_q;
  assign pll_error = {{25{phase[14]}}, phase[14:0]};
  assign fll_error = first ? 40'd0 : {{25{phase_step[14]}}, phase_step};
  assign pll_magnitude = phase[14] ? 16'd0 - pll_error[15:0] : pll_error[15:0];

  // select the gains of the dump
  assign gain_proportional = lock ? carr_gains[15:12] : carr_gains[3:0];
  assign gain_integral = lock ? carr_gains[19:16] : carr_gains[7:4];
  assign gain_frequency = lock ? carr_gains[23:20] : carr_gains[11:8];

  // control and slip count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid_q <= 1'b0;
      slip_q <= 1'b0;
      slip_count_q <= '0;
      offset_valid_q <= 1'b0;
      have_previous_q <= 1'b0;
      previous_lock_q <= 1'b0;
    end else begin
      err_valid_q <= phase_valid && !handoff;
      slip_q <= phase_valid && !handoff && lock && (pll_magnitude > slip_limit);
      offset_valid_q <= err_valid_q && !handoff;
      if (handoff) begin
        slip_count_q <= '0;
        have_previous_q <= 1'b0;
      end else begin
        if (slip_q) begin
          slip_count_q <= slip_count_q + 16'd1;
        end
        if (phase_valid) begin
          have_previous_q <= 1'b1;
          previous_lock_q <= lock;
        end
      end
    end
  end

  // shift the errors by the gains
  always_ff @(posedge clk) begin
    if (phase_valid) begin
      previous_phase_q <= phase[14:0];
      pll_err_q <= pll_error[15:0];
      proportional_q <= pll_error << gain_proportional;
      integral_q <= pll_error << gain_integral;
      frequency_q <= fll_error << gain_frequency;
    end
  end

  // Integrate with eight fraction bits, so that a gain field G scales by 2^(G-8) and
  // the lock dumps, sixteen times longer than pull-in, can still take gains below one.
  assign accumulator_next = accumulator_q + frequency_q + integral_q;
  assign offset_sum = accumulator_next + proportional_q;

  always_ff @(posedge clk) begin
    if (handoff) begin
      accumulator_q <= {handoff_offset, 8'h00};
      offset_q <= handoff_offset;
    end else if (err_valid_q) begin
      accumulator_q <= accumulator_next;
      offset_q <= offset_sum[39:8];
    end
  end

  assign err_valid = err_valid_q;
  assign pll_err = pll_err_q;
  assign slip = slip_q;
  assign slip_count = slip_count_q;
  assign offset_valid = offset_valid_q;
  assign offset = offset_q;

endmodule
