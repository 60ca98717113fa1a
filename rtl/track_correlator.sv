// Tracking correlator
module track_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        restart,
  input  logic        dump,
  input  logic        chip0,
  input  logic        chip1,
  input  logic [7:0]  bb_i0,
  input  logic [7:0]  bb_q0,
  input  logic [7:0]  bb_i1,
  input  logic [7:0]  bb_q1,
  output logic [23:0] dump_i,
  output logic [23:0] dump_q
);

  logic [9:0]  term_i;
  logic [9:0]  term_q;
  logic [9:0]  term_i_q;
  logic [9:0]  term_q_q;
  logic        enable_q;
  logic        restart_q;
  logic        close_q;
  logic [23:0] sum_i;
  logic [23:0] sum_q;

  // wipe the code off both samples
  assign term_i = (chip0 ? -10'(signed'(bb_i0)) : 10'(signed'(bb_i0))) + (chip1 ? -10'(signed'(bb_i1)) : 10'(signed'(bb_i1)));
  assign term_q = (chip0 ? -10'(signed'(bb_q0)) : 10'(signed'(bb_q0))) + (chip1 ? -10'(signed'(bb_q1)) : 10'(signed'(bb_q1)));

  // register the wiped terms, so that the adder tree and the accumulator take a stage each
  always_ff @(posedge clk) begin
    term_i_q <= term_i;
    term_q_q <= term_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      restart_q <= 1'b0;
      close_q <= 1'b0;
    end else begin
      enable_q <= enable;
      restart_q <= restart;
      close_q <= dump;
    end
  end

  // accumulate, starting again in the dump cycle
  always_ff @(posedge clk) begin
    if (enable_q) begin
      if (restart_q) begin
        sum_i <= 24'(signed'(term_i_q));
        sum_q <= 24'(signed'(term_q_q));
      end else begin
        sum_i <= sum_i + 24'(signed'(term_i_q));
        sum_q <= sum_q + 24'(signed'(term_q_q));
      end
    end
  end

  // hold the closed sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i <= 24'd0;
      dump_q <= 24'd0;
    end else if (enable_q && close_q) begin
      dump_i <= sum_i;
      dump_q <= sum_q;
    end
  end

endmodule
