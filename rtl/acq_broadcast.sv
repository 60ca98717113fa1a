// Acquisition baseband broadcast
module acq_broadcast #(
  parameter int N = 24
) (
  input  logic              clk,
  input  logic              bb_valid,
  input  logic [7:0]        bb_i0,
  input  logic [7:0]        bb_q0,
  input  logic [7:0]        bb_i1,
  input  logic [7:0]        bb_q1,
  input  logic              block_start,
  output logic [N-1:0][8:0] pair_i,
  output logic [N-1:0][8:0] pair_q,
  output logic [N-1:0]      restart
);

  localparam int LEAVES = (N + 3) / 4;
  localparam int MIDDLE = (LEAVES + 1) / 2;
  localparam int UPPER = (MIDDLE + 1) / 2;

  // one copy of the pair sums and the block start
  logic [18:0] root;
  logic [18:0] upper [UPPER];
  logic [18:0] middle [MIDDLE];
  (* keep *) logic [18:0] leaf [LEAVES];

  // sum the pair, zero while the front end has no valid pair
  always_ff @(posedge clk) begin
    if (bb_valid) begin
      root <= {block_start, 9'(signed'(bb_i0)) + 9'(signed'(bb_i1)), 9'(signed'(bb_q0)) + 9'(signed'(bb_q1))};
    end else begin
      root <= {block_start, 18'd0};
    end
  end

  // fan out through registered levels, kept apart in synthesis
  always_ff @(posedge clk) begin
    for (int j = 0; j < UPPER; j++) begin
      upper[j] <= root;
    end
    for (int j = 0; j < MIDDLE; j++) begin
      middle[j] <= upper[j/2];
    end
    for (int j = 0; j < LEAVES; j++) begin
      leaf[j] <= middle[j/2];
    end
  end

  // give each correlator its leaf
  always_comb begin
    for (int k = 0; k < N; k++) begin
      restart[k] = leaf[k/4][18];
      pair_i[k] = leaf[k/4][17:9];
      pair_q[k] = leaf[k/4][8:0];
    end
  end

endmodule
