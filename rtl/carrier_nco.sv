// Carrier phase accumulator
module carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] carr_word,
  output logic [31:1] phase,
  output logic [7:0]  phase_next_index,
  output logic        wrap
);

  // Bit 0 of the phase never moves, because the phase advances by twice the word.
  logic [30:0] accum_q;
  logic        carry_q;
  logic [30:0] phase_q;
  logic [7:0]  next_index_q;

  logic [31:0] advance;
  logic [31:0] half_step;

  // advance by two samples
  assign advance = {1'b0, accum_q} + {1'b0, carr_word[30:0]};

  // phase of the second sample
  assign half_step = {accum_q, 1'b0} + carr_word;

  // accumulate phase and flag each wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_q <= '0;
      carry_q <= 1'b0;
    end else begin
      accum_q <= advance[30:0];
      carry_q <= advance[31];
    end
  end

  // hold the phases of the pair
  always_ff @(posedge clk) begin
    phase_q <= accum_q;
    next_index_q <= half_step[31:24];
  end

  assign phase = phase_q;
  assign phase_next_index = next_index_q;
  assign wrap = carry_q;

endmodule
