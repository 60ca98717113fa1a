# Tool bindings for the project's Makefile

# Synthesis: gatesyn runs tools/synth.tcl on the RTL and the functional SDC.
SYNTH_RUN = env SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SRAM_VIEWS=$(SRAM_VIEW_DIR) \
  SYNTH_SDC=constraints/digne_orr_func.sdc SYNTH_UNITS="$(UNITS)" SYNTH_FILES="$(RTL_FILES)" \
  gatesyn tools/synth.tcl

# Layout: the stock flow and the project's own scripts run on laypnr.
PNR_EXE := /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -no_splash -threads $(THREADS) -exit
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Routed repair: laypnr's own command, called from the flow's
# POST_DETAIL_ROUTE_TCL with the flow's margins.
export ROUTED_REPAIR_HOOK := $(CURDIR)/tools/routed_repair.tcl

# Equivalence: eqcheck proves the last netlist of the flow against the RTL.
EQUIV_SCRIPT := tools/equivalence.sh
EQUIV_RUN = $(EQUIV_SCRIPT)

# Simulation: poppy runs the project's four-state checks; the caller sets
# SIM_FILES, SIM_TOP and SIM_SEED.
SIM_RUN = poppy sim -f $$SIM_FILES --top $$SIM_TOP --seed $$SIM_SEED
