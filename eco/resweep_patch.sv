// Logic added by the release 1.5 ECO
// Each port is a net of route-008 or a pin that the ECO moves onto a new
// net. The function is the patched RTL's (resweep_control, PULL_LIMIT in
// LOCK_CTRL, RESWEEPS in RX_STATUS, the re-arm joined to ACQ_START); the
// equivalence checks of the ECO's sign-off prove the result against it.
module resweep_patch (
  input  logic       clk,
  input  logic       lock_ctrl_clk,
  input  logic       rst_n,
  input  logic [7:0] wdata_pull,
  input  logic [4:0] addr,
  input  logic       enable,
  input  logic       auto_handoff,
  input  logic       acq_start_write,
  input  logic       stop_cmd,
  input  logic       acq_done,
  input  logic       acq_detected,
  input  logic [1:0] tracking_state,
  input  logic       dump_valid,
  input  logic       dump_lock,
  input  logic       epoch_high,
  input  logic [7:0] lock_read_in,
  input  logic [3:0] status_read_in,
  output logic       acq_start,
  output logic [7:0] lock_read_out,
  output logic [3:0] status_read_out
);

  logic [7:0] pull_limit;
  logic       rearm;
  logic [3:0] resweeps;

  // PULL_LIMIT, loaded whole on LOCK_CTRL's gated clock
  always_ff @(posedge lock_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_limit <= 8'd0;
    end else begin
      pull_limit <= wdata_pull;
    end
  end

  resweep_control u_resweep (
    .clk            (clk),
    .rst_n          (rst_n),
    .pull_limit     (pull_limit),
    .enable         (enable),
    .auto_handoff   (auto_handoff),
    .acq_start_write(acq_start_write),
    .stop_cmd       (stop_cmd),
    .acq_done       (acq_done),
    .acq_detected   (acq_detected),
    .tracking_state (tracking_state),
    .dump_valid     (dump_valid),
    .dump_lock      (dump_lock),
    .epoch_high     (epoch_high),
    .rearm          (rearm),
    .resweeps       (resweeps)
  );

  // join the re-arm to the ACQ_START pulse ahead of its loads
  assign acq_start = acq_start_write | rearm;

  // add the new fields to the read data of LOCK_CTRL and RX_STATUS
  // The old read data is 0 in these bits at both addresses.
  assign lock_read_out = lock_read_in | ({8{addr == 5'd15}} & pull_limit);
  assign status_read_out = status_read_in | ({4{addr == 5'd2}} & resweeps);

endmodule
