# DIGNE-ORR sign-off configuration
include = "signoff/digne_orr.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final.def"

[files]
synth = "build/flow/synth/digne_orr.v"
def = "$layout"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/digne_orr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/digne_orr_shift.sdc"]

# kit memories, with the project's own simulation models and the run-time LEF
# copies that give their input pins an antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[power]
workload = "test=workload,seed=1"

# SRAM pins that no cell can meet
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/wmask0", "*u_macro/addr1"]
reason = "the sky130 SRAMs give addr0, wmask0 and addr1 a 0.04 ns max_transition that no sky130hd cell can drive; the SDC holds every pin to 0.5 ns, the SRAM library's own default"

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop takes its scan twin after the floorplan and 16 chains are stitched after global placement; scan_out is tied low in the RTL"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_smp_initiator.req_q", "u_apb.u_ref_initiator.req_q", "u_apb.u_pay_initiator.req_q"]
reason = "bridge requests, four-phase levels held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_smp_target.ack_q", "u_apb.u_ref_target.ack_q", "u_apb.u_pay_target.ack_q"]
reason = "bridge acknowledges, four-phase levels held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_beat_smp.beat_q", "u_beat_ref.beat_q", "u_beat_pay.beat_q", "u_beat_apb.beat_q"]
reason = "heartbeats, each a level that toggles every eight cycles of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_time.u_counter.gray_q"]
reason = "time count in Gray code, one bit changing per clk_ref cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_time.u_write.wr_gray_q", "u_time.u_read.rd_gray_q"]
reason = "record FIFO pointers in Gray code, one bit changing per record"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_smp_regs.u_rx_ctrl.value_q", "u_snap.busy_q", "u_snap.complete_q"]
reason = "quasi-static levels: ENABLE and PARTNER change only by a completed APB write, SNAP_BUSY and SNAP_COMPLETE once a capture"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_ref_n", "rst_pay_n", "rst_apb_n"]
reason = "raw resets, each into its domain's reset synchronizer and into the crossing-reset synchronizers of the halves that it clears"

[[crossing]]
scheme = "reset"
from = ["u_apb.u_smp_initiator.hold_q", "u_apb.u_ref_initiator.hold_q", "u_apb.u_pay_initiator.hold_q", "u_apb.u_smp_initiator.u_monitor.stopped_q", "u_apb.u_ref_initiator.u_monitor.stopped_q", "u_apb.u_pay_initiator.u_monitor.stopped_q", "u_apb.u_smp_target.u_monitor.stopped_q", "u_apb.u_ref_target.u_monitor.stopped_q", "u_apb.u_pay_target.u_monitor.stopped_q", "u_time.u_pay_monitor.stopped_q", "u_time.u_smp_monitor.stopped_q", "u_time.u_read.drain_q"]
reason = "stop flags, registered levels that clear the far half's crossing-reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_smp_initiator.addr_q", "u_apb.u_smp_initiator.wdata_q", "u_apb.u_smp_initiator.write_q", "u_apb.u_ref_initiator.addr_q", "u_apb.u_ref_initiator.wdata_q", "u_apb.u_ref_initiator.write_q", "u_apb.u_pay_initiator.addr_q", "u_apb.u_pay_initiator.wdata_q", "u_apb.u_pay_initiator.write_q"]
reason = "held address, data and direction of a bridged access, used only after the synchronized request raises the target's strobe"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_smp_target.data_q", "u_apb.u_ref_target.data_q", "u_apb.u_pay_target.data_q", "u_apb.u_smp_target.error_q", "u_apb.u_ref_target.error_q", "u_apb.u_pay_target.error_q"]
reason = "held read data and error of a bridged access, taken by the slave only once the synchronized acknowledge is seen"

# registers that synthesis joins
[[retimed]]
registers = ["u_frontend.phase_q"]
reason = "synthesis joins the carrier phase's delay registers with the NCO phase bits that equal them from reset on; the equivalence step of the flow (make equivalence) proves the netlist equal to the RTL"

# Route-011 replaces route-008 (its ECO route-009, and route-010) in the
# chip without a change at the top: the same die and core, the same pins in
# the same order. make builds route-008's routed DEF from release 1.4's
# commit (make previous).
[frozen]
start = "build/route-008/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "route-011 is a drop-in replacement for route-008, route-009 and route-010: die, core, pin shapes and pin order unchanged"

# Release 1.4's power target on the workload: release 1.3's 93.7 mW less a
# fifth of the block's own 45.7 mW (the SRAM allowance of 48 mW unchanged).
# It replaced a bound of 93.7 mW once route-008 measured 80.4 mW.
[[goal]]
figure = "power_mw"
max = 84.6
