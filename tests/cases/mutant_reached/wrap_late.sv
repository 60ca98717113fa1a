module wrap_late (
  input logic clk, input logic rst_n, input logic [7:0] pull_limit, input logic enable, input logic auto_handoff,
  input logic acq_start_write, input logic stop_cmd, input logic acq_done, input logic acq_detected,
  input logic [1:0] tracking_state, input logic lock_dump_good, input logic lock_dump_bad, input logic epoch_high);
  logic rearm_a, rearm_b;
  logic [3:0] resweeps_a, resweeps_b;
  resweep_control a (.clk, .rst_n, .pull_limit, .enable, .auto_handoff, .acq_start_write, .stop_cmd, .acq_done,
    .acq_detected, .tracking_state, .lock_dump_good, .lock_dump_bad, .epoch_high, .rearm(rearm_a), .resweeps(resweeps_a));
  resweep_control_late b (.clk, .rst_n, .pull_limit, .enable, .auto_handoff, .acq_start_write, .stop_cmd, .acq_done,
    .acq_detected, .tracking_state, .lock_dump_good, .lock_dump_bad, .epoch_high, .rearm(rearm_b), .resweeps(resweeps_b));
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (!rst_n);
  always @(*) if (started) assert (rearm_a == rearm_b && resweeps_a == resweeps_b);
endmodule
