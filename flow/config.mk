# digne_orr flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
BUILD_ROOT := $(PROJECT_ROOT)/build/flow
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = digne_orr
export DESIGN_NICKNAME = digne_orr
export PLATFORM = sky130hd

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_ROOT)/synth/digne_orr.v
export SDC_FILE = $(FLOW_SCRIPTS)/digne_orr.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# SRAM views, run-time copies without the slew limit and with gate areas
SRAM_VIEWS := $(BUILD_ROOT)/views
SRAM_LIBS := $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
             $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Floorplan
# The outline comes from the synthesized area (floorplan.tcl).
-include $(BUILD_ROOT)/outline.mk
export CORE_UTILIZATION_TARGET = 0.45
export CORE_ASPECT = 1.8
export CORE_MARGIN_UM = 10
# Release 1.4 replaces route-007 in the chip as it stands: its die, core, pins
# and SRAM places stay those of route-007, whose cell area gave this core.
export CORE_ROWS = 441
export CORE_SITES = 4694
export MACRO_EDGE_UM = 30
export MACRO_GAP_UM = 60
export MACRO_SPARE_MIN_UM = 60
export MACRO_TOP_PITCH_UM = 6.9
export MACRO_TOP_OFFSET_UM = 0.8
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/floorplan_checks.tcl

# Placement
# In the thinned box west of rec's corner (macro_plan.tcl) the density cap
# of 40 left about 22% of the area to cells, against 55% elsewhere in
# route-007. Release 1.4 adds 443 spare cells in the same core, and at 0.55
# the route check found one or two edges a track over in four of six
# placements, so the density is 0.52 (route-008).
export PLACE_DENSITY = 0.52
export THINNED_DENSITY = 40
# The eased boxes west and south of it step the density down to it.
export EASED_DENSITY = 44
# Global placement spreads cells where its own route estimate runs short.
# Without it, the mended RTL's placement left a dense group of carrier-loop
# cells by the south edge, between the APB and record pin rows, and the
# global routes there two tracks over (route-005).
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's own route estimate knows nothing of the global router's
# layer derates, so it stops inflating cells with its busiest 1% near its
# target while the route check can still find gcell edges a track over.
# With release 1.2's netlists that happened at a different place in each
# placement (by the eased and thinned boxes west of rec, at grid1's
# south-west corner, and 19 edges in the channel between grid0 and grid1).
# Its target was set 10% lower for route-007, and is 20% lower for
# route-008, whose spare cells left 0.90 and 0.85 a track over in places
# (runs/route-008.rst).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.80
export SCAN_CHAINS = clk_smp 12 clk_apb 2 clk_pay 1 clk_ref 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Spare cells
# scan_stitch.tcl places them after the chains (spares.tcl), each gate
# kind on a grid whose pitch comes from its reach at the slow corner
# (spare_reach.txt, written by make spare-reach from these lists).
# The reach is taken from a 0.5 ns input transition, the limit that every
# pin is held to, and a gate's pitch keeps 15 um of it for the moves of
# legalisation.
SPARE_GATES := inv_2 nand2_2 nor2_2 and2_2 or2_2 xor2_2 mux2_2 a21oi_2 o21ai_2
SPARE_BUFFERS := buf_2
SPARE_INPUT_TRANSITION := 0.5
SPARE_MARGIN_UM := 15
export SPARE_FLOP = dfrtp_2
export SPARE_CLOCK_GATE = sdlclkp_2
export SPARE_REACH_FILE = $(FLOW_SCRIPTS)/spare_reach.txt
# Each register file gets a spare clock gate with flops of its own. Its
# enable is tied low, so its flops take no clock edge until a fix joins the
# enable to a register's write strobe. Scan enable opens it, so the clock
# check measures those flops in shift mode.
export SPARE_GATE_ENABLE = lo
export SPARE_REGISTER_FILES = smp_regs u_apb.u_smp_regs clk_smp 8 ref_regs u_apb.u_ref_regs clk_ref 4 \
  pay_regs u_apb.u_pay_regs clk_pay 4 apb_regs u_apb.u_slave clk_apb 4
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_prep.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl

# Routing
# Signals stay on met1 to met4; met4 and met5 carry the supply straps.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_adjust.tcl

# Clock tree, routing and finishing
include $(FLOW_SCRIPTS)/finish.mk
