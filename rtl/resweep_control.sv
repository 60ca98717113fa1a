// Automatic sweep re-arming
module resweep_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] pull_limit,
  input  logic       enable,
  input  logic       auto_handoff,
  input  logic       acq_start_write,
  input  logic       stop_cmd,
  input  logic       acq_done,
  input  logic       acq_detected,
  input  logic [1:0] tracking_state,
  input  logic       lock_dump_good,
  input  logic       lock_dump_bad,
  input  logic       epoch_high,
  output logic       rearm,
  output logic [3:0] resweeps
);

  localparam logic [1:0] STATE_PULL = 2'd2;
  localparam logic [1:0] STATE_LOCK = 2'd3;

  logic       epoch_high_q;
  logic       period_start;
  logic       tracking;
  logic       locked;
  logic [4:0] held_count;
  logic       held;
  logic [7:0] pull_count;
  logic       automatic_q;
  logic       reached_q;
  logic       limit_set_q;
  logic       allowed;
  logic       rearm_count;
  logic       rearm_empty;

  // find each period start at the fall of the epoch's top bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_high_q <= 1'b0;
    end else begin
      epoch_high_q <= epoch_high;
    end
  end

  assign period_start = epoch_high_q & ~epoch_high;
  assign tracking = (tracking_state == STATE_PULL) | (tracking_state == STATE_LOCK);
  assign locked = (tracking_state == STATE_LOCK);

  // count good lock dumps in a row
  // The count stops at 16, so its top bit marks a held lock. A pull-in dump
  // judged after the change to lock raises neither pulse and leaves it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 5'd0;
    end else if (!locked || lock_dump_bad) begin
      held_count <= 5'd0;
    end else if (lock_dump_good && !held) begin
      held_count <= held_count + 5'd1;
    end
  end

  assign held = held_count[4];

  // count the period starts since the hand-off outside a held lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_count <= 8'd0;
    end else if (!tracking || held) begin
      pull_count <= 8'd0;
    end else if (period_start && pull_count != 8'hFF) begin
      pull_count <= pull_count + 8'd1;
    end
  end

  // compare with the limit a cycle ahead
  // The re-arm feeds the sweep's deep start logic, so the comparison is
  // registered, and PULL_LIMIT and the count take effect as they were in the
  // cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached_q <= 1'b0;
      limit_set_q <= 1'b0;
    end else begin
      reached_q <= (pull_count >= pull_limit);
      limit_set_q <= (pull_limit != 8'd0);
    end
  end

  // arm at a period start past the limit, or again after an empty automatic sweep
  assign allowed = limit_set_q & enable & auto_handoff & ~stop_cmd;
  assign rearm_count = period_start & tracking & ~held & reached_q;
  assign rearm_empty = automatic_q & acq_done & ~acq_detected;
  assign rearm = allowed & (rearm_count | rearm_empty);

  // mark an automatic sweep until its decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      automatic_q <= 1'b0;
    end else begin
      automatic_q <= ~acq_start_write & (rearm | (automatic_q & ~acq_done & ~stop_cmd & enable));
    end
  end

  // count the automatic armings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resweeps <= 4'd0;
    end else if (acq_start_write) begin
      resweeps <= 4'd0;
    end else if (rearm && resweeps != 4'hF) begin
      resweeps <= resweeps + 4'd1;
    end
  end

endmodule
