# Taps of the ECO logic in route-008
# Each port of resweep_patch joins a net of route-008 (net: the net on that
# pin), moves a pin onto its own new net (pin on an output; loads: every
# load of the net on that pin), or is built from a tree (clock: the
# nearest leaf of that clock that feeds flops alone; gated_clock: a leaf of
# the tree behind that gate, one register to a leaf, or on spare cells a
# spare buffer from the nearest leaf; reset: the nearest net of the buffer
# tree on that pin). A register line gives a flop of the patch the name
# that the patched RTL's synthesis gives it, for the equivalence checks.
#
# port              kind         reference
clk                 clock        clk_smp
lock_ctrl_clk       gated_clock  u_apb.u_smp_regs.u_lock_ctrl.u_gate.u_cell/GCLK
rst_n               reset        u_track.state[0]$_DFFE_PN0P_/RESET_B
wdata_pull[0]       net          u_apb.u_smp_initiator.wdata_q[8]$_DFFE_PP_/Q
wdata_pull[1]       net          u_apb.u_smp_initiator.wdata_q[9]$_DFFE_PP_/Q
wdata_pull[2]       net          u_apb.u_smp_initiator.wdata_q[10]$_DFFE_PP_/Q
wdata_pull[3]       net          u_apb.u_smp_initiator.wdata_q[11]$_DFFE_PP_/Q
wdata_pull[4]       net          u_apb.u_smp_initiator.wdata_q[12]$_DFFE_PP_/Q
wdata_pull[5]       net          u_apb.u_smp_initiator.wdata_q[13]$_DFFE_PP_/Q
wdata_pull[6]       net          u_apb.u_smp_initiator.wdata_q[14]$_DFFE_PP_/Q
wdata_pull[7]       net          u_apb.u_smp_initiator.wdata_q[15]$_DFFE_PP_/Q
addr[0]             net          u_apb.u_smp_initiator.addr_q[0]$_DFFE_PP_/Q
addr[1]             net          u_apb.u_smp_initiator.addr_q[1]$_DFFE_PP_/Q
addr[2]             net          u_apb.u_smp_initiator.addr_q[2]$_DFFE_PP_/Q
addr[3]             net          u_apb.u_smp_initiator.addr_q[3]$_DFFE_PP_/Q
addr[4]             net          u_apb.u_smp_initiator.addr_q[4]$_DFFE_PP_/Q
enable              net          u_apb.u_smp_regs.u_rx_ctrl.value_q[0]$_DFF_PN0_/Q
auto_handoff        net          u_apb.u_smp_regs.u_rx_ctrl.value_q[4]$_DFF_PN0_/Q
acq_start_write     net          u_apb._1568_/Y
stop_cmd            net          u_apb._1742_/Y
acq_done            net          u_acq.acq_done$_DFFE_PN0P_/Q
acq_detected        net          u_acq.acq_detected$_DFFE_PN0P_/Q
tracking_state[0]   net          u_track.state[0]$_DFFE_PN0P_/Q
tracking_state[1]   net          u_track.state[1]$_DFFE_PN0P_/Q
dump_valid          net          u_track.dump_valid$_DFF_PN0_/Q
dump_lock           net          u_track.dump_lock$_DFF_PN0_/Q
epoch_high          net          u_acq.epoch[12]$_DFF_PN0_/Q
lock_read_in[0]     pin          u_apb.u_smp_target.data_q[8]$_DFF_P_/D
lock_read_in[1]     pin          u_apb.u_smp_target.data_q[9]$_DFF_P_/D
lock_read_in[2]     pin          u_apb.u_smp_target.data_q[10]$_DFF_P_/D
lock_read_in[3]     pin          u_apb.u_smp_target.data_q[11]$_DFF_P_/D
lock_read_in[4]     pin          u_apb.u_smp_target.data_q[12]$_DFF_P_/D
lock_read_in[5]     pin          u_apb.u_smp_target.data_q[13]$_DFF_P_/D
lock_read_in[6]     pin          u_apb.u_smp_target.data_q[14]$_DFF_P_/D
lock_read_in[7]     pin          u_apb.u_smp_target.data_q[15]$_DFF_P_/D
status_read_in[0]   pin          u_apb.u_smp_target.data_q[16]$_DFF_P_/D
status_read_in[1]   pin          u_apb.u_smp_target.data_q[17]$_DFF_P_/D
status_read_in[2]   pin          u_apb.u_smp_target.data_q[18]$_DFF_P_/D
status_read_in[3]   pin          u_apb.u_smp_target.data_q[19]$_DFF_P_/D
acq_start           loads        u_apb._1568_/Y
lock_read_out[0]    pin          u_apb.u_smp_target.data_q[8]$_DFF_P_/D
lock_read_out[1]    pin          u_apb.u_smp_target.data_q[9]$_DFF_P_/D
lock_read_out[2]    pin          u_apb.u_smp_target.data_q[10]$_DFF_P_/D
lock_read_out[3]    pin          u_apb.u_smp_target.data_q[11]$_DFF_P_/D
lock_read_out[4]    pin          u_apb.u_smp_target.data_q[12]$_DFF_P_/D
lock_read_out[5]    pin          u_apb.u_smp_target.data_q[13]$_DFF_P_/D
lock_read_out[6]    pin          u_apb.u_smp_target.data_q[14]$_DFF_P_/D
lock_read_out[7]    pin          u_apb.u_smp_target.data_q[15]$_DFF_P_/D
status_read_out[0]  pin          u_apb.u_smp_target.data_q[16]$_DFF_P_/D
status_read_out[1]  pin          u_apb.u_smp_target.data_q[17]$_DFF_P_/D
status_read_out[2]  pin          u_apb.u_smp_target.data_q[18]$_DFF_P_/D
status_read_out[3]  pin          u_apb.u_smp_target.data_q[19]$_DFF_P_/D
pull_limit[0]       register     u_apb.u_smp_regs.u_lock_ctrl.value_q[24]
pull_limit[1]       register     u_apb.u_smp_regs.u_lock_ctrl.value_q[25]
pull_limit[2]       register     u_apb.u_smp_regs.u_lock_ctrl.value_q[26]
pull_limit[3]       register     u_apb.u_smp_regs.u_lock_ctrl.value_q[27]
pull_limit[4]       register     u_apb.u_smp_regs.u_lock_ctrl.value_q[28]
pull_limit[5]       register     u_apb.u_smp_regs.u_lock_ctrl.value_q[29]
pull_limit[6]       register     u_apb.u_smp_regs.u_lock_ctrl.value_q[30]
pull_limit[7]       register     u_apb.u_smp_regs.u_lock_ctrl.value_q[31]
