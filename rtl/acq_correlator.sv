// Acquisition correlator
module acq_correlator (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        chip,
  input  logic        restart,
  input  logic [8:0]  pair_i,
  input  logic [8:0]  pair_q,
  input  logic [11:0] chain_in,
  output logic [11:0] chain_out
);

  logic        gated_clk;
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic [17:0] base_i;
  logic [17:0] base_q;
  logic [17:0] term_i;
  logic [17:0] term_q;
  logic [11:0] dump_i;
  logic [11:0] dump_q;

  // stop the clock while the correlator has no phase
  clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // negate the pair for a chip of -1
  assign term_i = chip ? -18'(signed'(pair_i)) : 18'(signed'(pair_i));
  assign term_q = chip ? -18'(signed'(pair_q)) : 18'(signed'(pair_q));

  // restart the sums at each block
  assign base_i = restart ? 18'd0 : sum_i;
  assign base_q = restart ? 18'd0 : sum_q;

  always_ff @(posedge gated_clk) begin
    sum_i <= base_i + term_i;
    sum_q <= base_q + term_q;
  end

  // dump the scaled sums into the chain, then shift it to the squarer
  always_ff @(posedge gated_clk) begin
    if (restart) begin
      dump_i <= sum_i[17:6];
      dump_q <= sum_q[17:6];
    end else begin
      dump_i <= dump_q;
      dump_q <= chain_in;
    end
  end

  assign chain_out = dump_i;

endmodule
