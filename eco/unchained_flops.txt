# Flip-flops that the release 1.5 ECO adds without scan
# They lie on no scan chain; the integration notes give the coverage that
# this costs. The floorplan check takes these names, and no others, as
# flops without a chain.
u_apb.u_smp_regs.u_lock_ctrl.value_q[24]$_DFF_PN0_
u_apb.u_smp_regs.u_lock_ctrl.value_q[25]$_DFF_PN0_
u_apb.u_smp_regs.u_lock_ctrl.value_q[26]$_DFF_PN0_
u_apb.u_smp_regs.u_lock_ctrl.value_q[27]$_DFF_PN0_
u_apb.u_smp_regs.u_lock_ctrl.value_q[28]$_DFF_PN0_
u_apb.u_smp_regs.u_lock_ctrl.value_q[29]$_DFF_PN0_
u_apb.u_smp_regs.u_lock_ctrl.value_q[30]$_DFF_PN0_
u_apb.u_smp_regs.u_lock_ctrl.value_q[31]$_DFF_PN0_
u_resweep.automatic_q$_DFF_PN0_
u_resweep.epoch_high_q$_DFF_PN0_
u_resweep.held_count[0]$_DFFE_PN0P_
u_resweep.held_count[1]$_DFFE_PN0P_
u_resweep.held_count[2]$_DFFE_PN0P_
u_resweep.held_count[3]$_DFFE_PN0P_
u_resweep.held_count[4]$_DFFE_PN0P_
u_resweep.limit_set_q$_DFF_PN0_
u_resweep.pull_count[0]$_DFFE_PN0P_
u_resweep.pull_count[1]$_DFFE_PN0P_
u_resweep.pull_count[2]$_DFFE_PN0P_
u_resweep.pull_count[3]$_DFFE_PN0P_
u_resweep.pull_count[4]$_DFFE_PN0P_
u_resweep.pull_count[5]$_DFFE_PN0P_
u_resweep.pull_count[6]$_DFFE_PN0P_
u_resweep.pull_count[7]$_DFFE_PN0P_
u_resweep.reached_q$_DFF_PN0_
u_resweep.resweeps[0]$_DFFE_PN0P_
u_resweep.resweeps[1]$_DFFE_PN0P_
u_resweep.resweeps[2]$_DFFE_PN0P_
u_resweep.resweeps[3]$_DFFE_PN0P_
