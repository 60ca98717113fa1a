# digne_orr settings from the clock tree on

# Clock tree
# Each clock gets its own tree from its port, with the SRAM clock pins among
# its registers' sinks. Skew is held to 0.3 ns at the slow corner, half the
# 0.6 ns that every corner must meet, to leave room for routing.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cell_padding.tcl
# The tree builder picks its cell family from the netlist when none is
# given, and with release 1.4's netlists it picked clkbuf alone or buf alone
# in some placements, which made every tree 0.3 to 0.5 ns later than
# route-007's. The list holds it to route-007's families, clkbuf and inv.
CTS_CELLS := $(foreach size,1 2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size)) \
             $(foreach size,1 2 4 6 8 12 16,sky130_fd_sc_hd__inv_$(size))
export CTS_ARGS = -max_skew 0.3 -apply_ndr half -buf_list {$(CTS_CELLS)}

# Clock latency
# The chip balances its tree to route-007's insertion delay, so each clock's
# mean register arrival is brought to route-007's where the tree comes
# earlier (clock_latency.tcl). The targets are route-007's, measured by that
# script on its database after the tree, at the slow corner with placement
# parasitics.
export CLOCK_LATENCY_TARGETS = clk_smp 2.519 clk_ref 1.880 clk_pay 1.511 clk_apb 1.963
export CLOCK_LATENCY_TOLERANCE = 0.05
export CLOCK_LATENCY_CELL = sky130_fd_sc_hd__clkbuf_16

# Repair after the tree
# Port budgets follow the tree, so the SDC is read again once the tree is
# built, and timing is repaired there (post_cts.tcl under the functional
# constraints, shift_hold.tcl under the shift constraints).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/digne_orr_shift.sdc
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl
export ANTENNA_RATIO_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export OR_SEED = 1

# Repair on the routed design
# Sign-off extracts with the kit's rules, which read slews up to 11% over
# what the global routes foretold, so the routed design is repaired on that
# extraction with 10% of the slew and load limits kept in hand.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/routed_repair.tcl
export ROUTED_LIMIT_MARGIN = 10
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Extraction rules by corner
KIT_RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_slow = $(KIT_RCX)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_fast = $(KIT_RCX)/rules.openrcx.sky130A.min.calibre
export RCX_RULES_typical = $(KIT_RCX)/rules.openrcx.sky130A.nom.calibre

# GDS
# The SRAMs' layouts come from the kit and are merged into the stream.
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
export ADDITIONAL_GDS = $(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                        $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_8x1024_8.gds

# Typical corner, for the hand-off views
export TYPICAL_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
