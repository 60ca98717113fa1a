// Sample front end
module orr_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic [31:0] carr_word,
  output logic        pair_valid,
  output logic [7:0]  pair_s0,
  output logic [7:0]  pair_s1,
  output logic        bb_valid,
  output logic [7:0]  bb_i0,
  output logic [7:0]  bb_q0,
  output logic [7:0]  bb_i1,
  output logic [7:0]  bb_q1,
  output logic [31:0] bb_carr_phase,
  output logic [23:0] bb_carr_cycles
);

  // Stage 0 holds the pair from the port, stage 6 the baseband.
  localparam int LATENCY = 6;

  logic              pair_valid_q;
  logic [7:0]        pair_s0_q;
  logic [7:0]        pair_s1_q;
  logic [LATENCY:1]  valid_q;
  logic [7:0]        sample0_q [1:3];
  logic [7:0]        sample1_q [1:3];
  logic [31:1]       phase_q [1:LATENCY];
  logic [LATENCY:1]  wrap_q;
  logic [23:0]       cycles_q;
  logic [7:0]        bb_i0_q;
  logic [7:0]        bb_q0_q;
  logic [7:0]        bb_i1_q;
  logic [7:0]        bb_q1_q;

  logic [31:1]       phase;
  logic [7:0]        phase_next_index;
  logic              wrap;
  logic signed [5:0] cos0;
  logic signed [5:0] sin_negated0;
  logic signed [5:0] cos1;
  logic signed [5:0] sin_negated1;
  logic signed [7:0] in_phase0;
  logic signed [7:0] quadrature0;
  logic signed [7:0] in_phase1;
  logic signed [7:0] quadrature1;

  // take the pair, zeros when not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_s0_q <= smp_valid ? smp_data[7:0] : 8'd0;
    pair_s1_q <= smp_valid ? smp_data[15:8] : 8'd0;
  end

  // carrier phases of the pair
  carrier_nco u_nco (
    .clk             (clk),
    .rst_n           (rst_n),
    .carr_word       (carr_word),
    .phase           (phase),
    .phase_next_index(phase_next_index),
    .wrap            (wrap)
  );

  // coefficients, three stages
  sincos_table u_table0 (
    .clk        (clk),
    .index      (phase[31:24]),
    .cos_value  (cos0),
    .sin_negated(sin_negated0)
  );

  sincos_table u_table1 (
    .clk        (clk),
    .index      (phase_next_index),
    .cos_value  (cos1),
    .sin_negated(sin_negated1)
  );

  // delay the samples to the mixers
  always_ff @(posedge clk) begin
    sample0_q[1] <= pair_s0_q;
    sample1_q[1] <= pair_s1_q;
    for (int stage = 2; stage <= 3; stage++) begin
      sample0_q[stage] <= sample0_q[stage - 1];
      sample1_q[stage] <= sample1_q[stage - 1];
    end
  end

  // mix, two stages
  complex_mixer u_mixer0 (
    .clk        (clk),
    .sample     (sample0_q[3]),
    .cos_value  (cos0),
    .sin_negated(sin_negated0),
    .in_phase   (in_phase0),
    .quadrature (quadrature0)
  );

  complex_mixer u_mixer1 (
    .clk        (clk),
    .sample     (sample1_q[3]),
    .cos_value  (cos1),
    .sin_negated(sin_negated1),
    .in_phase   (in_phase1),
    .quadrature (quadrature1)
  );

  // register the baseband for the broadcast
  always_ff @(posedge clk) begin
    bb_i0_q <= in_phase0;
    bb_q0_q <= quadrature0;
    bb_i1_q <= in_phase1;
    bb_q1_q <= quadrature1;
  end

  // Count the wraps at the output, so that the count needs no delay line of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      wrap_q <= '0;
      cycles_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-1:1], pair_valid_q};
      wrap_q <= {wrap_q[LATENCY-1:1], wrap};
      cycles_q <= cycles_q + {23'd0, wrap_q[LATENCY]};
    end
  end

  // align the carrier phase with the baseband
  always_ff @(posedge clk) begin
    phase_q[1] <= phase;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      phase_q[stage] <= phase_q[stage - 1];
    end
  end

  assign pair_valid = pair_valid_q;
  assign pair_s0 = pair_s0_q;
  assign pair_s1 = pair_s1_q;
  assign bb_valid = valid_q[LATENCY];
  assign bb_i0 = bb_i0_q;
  assign bb_q0 = bb_q0_q;
  assign bb_i1 = bb_i1_q;
  assign bb_q1 = bb_q1_q;
  // Bit 0 of the phase is always 0, because the phase advances by twice the word.
  assign bb_carr_phase = {phase_q[LATENCY], 1'b0};
  assign bb_carr_cycles = cycles_q;

endmodule
