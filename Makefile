# DIGNE-ORR build

DESIGN := digne_orr
THREADS ?= 8
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
SRAM_VIEW_DIR := $(FLOW_DIR)/views
RESULTS := $(FLOW_DIR)/results/sky130hd/$(DESIGN)/base
REPORT_DIR := $(FLOW_DIR)/reports

# RTL as design.json lists it, else every file in rtl/
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# Units counted apart in synthesis
UNITS := orr_frontend orr_track orr_acq orr_carrier orr_time orr_apb orr_snap orr_code_port

include flow/config.mk
include tools/tools.mk

STAGE := scripts/stage

.PHONY: all sram-views synth outline floorplan place early eqcheck check-floorplan \
        check-floorplan-selftest route gds views clean

all: place

# SRAM views
sram-views:
	$(STAGE) sram-views --inputs flow/sram_views.py --outputs $(SRAM_VIEW_DIR) -- \
	  python3 flow/sram_views.py $(SRAM_VIEW_DIR)

# Synthesis
synth: sram-views
	$(STAGE) synth --after sram-views \
	  --inputs $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/digne_orr_func.sdc \
	  --outputs $(SYNTH_DIR)/$(DESIGN).v -- \
	  sh -c 'mkdir -p $(SYNTH_DIR) && $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'
	python3 scripts/cell_report $(SYNTH_DIR)/cells_by_module.txt $(SYNTH_DIR)/cells.txt | tee $(SYNTH_DIR)/units.txt

# Outline from the synthesized area
outline: synth
	$(STAGE) outline --after synth \
	  --inputs flow/floorplan.tcl flow/macro_plan.tcl flow/config.mk \
	  --outputs $(FLOW_DIR)/outline.mk -- \
	  sh -c 'mkdir -p $(FLOW_DIR) && rm -f $(FLOW_DIR)/outline.mk && \
	    OUTLINE_FILE=$(FLOW_DIR)/outline.mk $(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/outline.log 2>&1; \
	    status=$$?; grep "^floorplan:\|rror" $(FLOW_DIR)/outline.log; exit $$status'

# Floorplan: outline, pins, scan swap, SRAMs, taps and grid
floorplan: outline
	$(STAGE) floorplan --after outline \
	  --inputs flow/config.mk flow/digne_orr.sdc constraints/digne_orr_func.sdc \
	    flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/macro_plan.tcl flow/taps.tcl \
	    flow/pdn.tcl flow/floorplan_checks.tcl flow/route_layers.tcl flow/write_def.tcl \
	  --outputs $(RESULTS)/2_floorplan.odb $(FLOW_DIR)/floorplan.def -- \
	  sh -c 'mkdir -p $(RESULTS) && cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v && \
	    cp flow/digne_orr.sdc $(RESULTS)/1_2_yosys.sdc && \
	    $(FLOW_MAKE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	      do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	    STAGE_DB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$(FLOW_DIR)/floorplan.def $(PNR_RUN) flow/write_def.tcl'

# Placement through global and detailed placement, then timing by mode
place: floorplan
	$(STAGE) place --after floorplan \
	  --inputs flow/scan_stitch.tcl flow/place_checks.tcl flow/setup_gaps.tcl flow/cell_padding.tcl flow/write_def.tcl \
	  --outputs $(RESULTS)/3_place.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v -- \
	  sh -c '$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	      do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	    STAGE_DB=$(RESULTS)/3_place.odb STAGE_DEF=$(FLOW_DIR)/placed.def STAGE_NETLIST=$(FLOW_DIR)/placed.v \
	      $(PNR_RUN) flow/write_def.tcl'
	$(STAGE) place-timing --after place \
	  --inputs flow/mode_timing.tcl flow/setup_gaps.tcl constraints/digne_orr_func.sdc constraints/digne_orr_shift.sdc \
	  --outputs $(REPORT_DIR)/timing_func.txt $(REPORT_DIR)/timing_shift.txt -- \
	  sh -c 'mkdir -p $(REPORT_DIR) && \
	    for mode in func shift; do \
	      TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/$(DESIGN)_$$mode.sdc \
	      TIMING_REPORT=$(REPORT_DIR)/timing_$$mode.txt $(PNR_RUN) flow/mode_timing.tcl || exit 1; \
	    done'
	@grep -h "^timing:" $(REPORT_DIR)/timing_func.txt $(REPORT_DIR)/timing_shift.txt

# Sign-off's early checks on the placed layout
early: place
	@test -f signoff/$(DESIGN).toml || { echo "early: signoff/$(DESIGN).toml is missing"; exit 1; }
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(FLOW_DIR)/signoff_early --early $(FLOW_DIR)/placed.def

# Equivalence of the placed netlist with the RTL
eqcheck: place
	$(STAGE) equivalence --after place --inputs $(EQUIV_SCRIPT) $(RTL_FILES) -- \
	  env EQ_DIR=$(FLOW_DIR)/equivalence EQ_NETLIST=$(FLOW_DIR)/placed.v EQ_STAGES=$(SYNTH_DIR)/stages \
	  EQ_RTL="$(RTL_FILES)" EQ_LIBS="$(SLOW_LIB_FILES)" EQ_THREADS=$(THREADS) $(EQUIV_RUN)

# Floorplan and scan targets, on the floorplan and the placed layout
check-floorplan: place
	python3 scripts/check_floorplan --def $(FLOW_DIR)/floorplan.def --stage floorplan --config flow/config.mk
	python3 scripts/check_floorplan --def $(FLOW_DIR)/placed.def --stage placed --config flow/config.mk

# The check must fail on a floorplan that breaks the targets, by its own
# verdict and not by a crash
check-floorplan-selftest:
	@mkdir -p $(FLOW_DIR)
	@python3 scripts/check_floorplan --def tests/cases/bad_floorplan/bad.def --stage placed \
	    --config flow/config.mk > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; status=$$?; \
	grep "^check_floorplan: FAIL" $(FLOW_DIR)/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^check_floorplan: FAIL, [0-9]* checks failed" $(FLOW_DIR)/check_floorplan_bad.log; then \
	  echo "check-floorplan-selftest: the bad case was caught"; \
	else \
	  cat $(FLOW_DIR)/check_floorplan_bad.log; echo "check-floorplan-selftest: the bad case was not caught"; exit 1; \
	fi

# Later stages
route:
	@echo "route: not set up yet"; exit 1
gds:
	@echo "gds: not set up yet"; exit 1
views:
	@echo "views: not set up yet"; exit 1

# Bench targets
# The testbench's own targets come from tb/tb.mk.
-include tb/tb.mk
-include model/model.mk
-include ci.mk
-include scripts/checks.mk

clean:
	rm -rf $(FLOW_DIR)
