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

.PHONY: all sram-views synth outline floorplan place early equivalence check-floorplan \
        check-floorplan-selftest spare-reach cts stage-timing grt route-margin route final sram-gate-timing gds views pictures previous signoff clean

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
	  --inputs flow/scan_stitch.tcl flow/spares.tcl flow/place_checks.tcl flow/setup_gaps.tcl flow/cell_padding.tcl flow/detail_place_prep.tcl flow/write_def.tcl \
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
	      TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/$(DESIGN)_$$mode.sdc SDC_CORNER=ss_100C_1v60 \
	      TIMING_REPORT=$(REPORT_DIR)/timing_$$mode.txt $(PNR_RUN) flow/mode_timing.tcl || exit 1; \
	    done'
	@grep -h "^timing:" $(REPORT_DIR)/timing_func.txt $(REPORT_DIR)/timing_shift.txt

# Sign-off's early checks on the placed layout
early: place
	@test -f signoff/$(DESIGN).toml || { echo "early: signoff/$(DESIGN).toml is missing"; exit 1; }
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(FLOW_DIR)/signoff_early --early $(FLOW_DIR)/placed.def

# Equivalence of the placed netlist with the RTL
equivalence: place
	$(STAGE) equivalence --after place --inputs $(EQUIV_SCRIPT) $(RTL_FILES) -- \
	  env EQ_DIR=$(FLOW_DIR)/equivalence EQ_NETLIST=$(FLOW_DIR)/placed.v EQ_STAGES=$(SYNTH_DIR)/stages \
	  EQ_RTL="$(RTL_FILES)" EQ_LIBS="$(SLOW_LIB_FILES)" EQ_THREADS=$(THREADS) $(EQUIV_RUN)

# Floorplan and scan targets, on the floorplan and the placed layout
check-floorplan: place
	python3 scripts/check_floorplan --def $(FLOW_DIR)/floorplan.def --stage floorplan --config flow/config.mk
	python3 scripts/check_floorplan --def $(FLOW_DIR)/placed.def --stage placed --config flow/config.mk

# Spare cells' reach and pitch from the slow corner's Liberty and the
# flow's wire estimate; the file is committed, and the self-test below
# fails when it is stale
SPARE_REACH_RUN = python3 scripts/spare_reach.py --kinds "$(SPARE_GATES)" --buffers "$(SPARE_BUFFERS)" \
  --flops "$(SPARE_FLOP) $(SPARE_CLOCK_GATE)" --input-transition $(SPARE_INPUT_TRANSITION) --margin $(SPARE_MARGIN_UM)
spare-reach:
	$(SPARE_REACH_RUN) -o flow/spare_reach.txt

# The check must fail on a floorplan that breaks the targets, by its own
# verdict and not by a crash. Among spare flops (spare_*), which it takes
# by name, it must still fail on a functional flop in no chain, and on that
# alone. With every flop chained, it must fail on one kind of spare gate
# left too thin to reach every point of the logic area, and on that alone.
UNCHAINED_CASE := tests/cases/unchained_flop
REACH_CASE := tests/cases/spare_reach
check-floorplan-selftest:
	@mkdir -p $(FLOW_DIR)
	@$(SPARE_REACH_RUN) -o $(FLOW_DIR)/spare_reach.txt 2> $(FLOW_DIR)/spare_reach.log || \
	  { cat $(FLOW_DIR)/spare_reach.log; echo "check-floorplan-selftest: the reach could not be derived"; exit 1; }
	@cmp $(FLOW_DIR)/spare_reach.txt flow/spare_reach.txt || \
	  { echo "check-floorplan-selftest: flow/spare_reach.txt is not make spare-reach's output"; exit 1; }
	@python3 scripts/check_floorplan --def tests/cases/bad_floorplan/bad.def --stage placed \
	    --config flow/config.mk > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; status=$$?; \
	grep "^check_floorplan: FAIL" $(FLOW_DIR)/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^check_floorplan: FAIL, [0-9]* checks failed" $(FLOW_DIR)/check_floorplan_bad.log; then \
	  echo "check-floorplan-selftest: the bad case was caught"; \
	else \
	  cat $(FLOW_DIR)/check_floorplan_bad.log; echo "check-floorplan-selftest: the bad case was not caught"; exit 1; \
	fi
	@python3 $(UNCHAINED_CASE)/make_case $(FLOW_DIR)/unchained.def && \
	cmp $(FLOW_DIR)/unchained.def $(UNCHAINED_CASE)/unchained.def || \
	  { echo "check-floorplan-selftest: $(UNCHAINED_CASE)/unchained.def is not its generator's output"; exit 1; }
	@log=$(FLOW_DIR)/check_floorplan_unchained.log; \
	python3 scripts/check_floorplan --def $(UNCHAINED_CASE)/unchained.def --stage placed \
	    --config flow/config.mk > $$log 2>&1; status=$$?; \
	grep "^check_floorplan: \(FAIL\|ok   scan\)" $$log; \
	if [ $$status -eq 1 ] && grep -q "^check_floorplan: FAIL chains: 1 scan flops in no chain, first u_track.lock_q$$" $$log \
	    && grep -q "^check_floorplan: FAIL, 1 checks failed$$" $$log \
	    && grep -q "^check_floorplan: ok   scan: all 17 flops are scan flops, besides 3 spare flops" $$log; then \
	  echo "check-floorplan-selftest: the unchained flop was caught, the spare flops taken"; \
	else \
	  cat $$log; echo "check-floorplan-selftest: the unchained case was not judged as planned"; exit 1; \
	fi
	@python3 $(UNCHAINED_CASE)/make_case --thin nor2_2 $(FLOW_DIR)/thin_nor2_2.def && \
	cmp $(FLOW_DIR)/thin_nor2_2.def $(REACH_CASE)/thin_nor2_2.def || \
	  { echo "check-floorplan-selftest: $(REACH_CASE)/thin_nor2_2.def is not its generator's output"; exit 1; }
	@log=$(FLOW_DIR)/check_floorplan_reach.log; \
	python3 scripts/check_floorplan --def $(REACH_CASE)/thin_nor2_2.def --stage placed \
	    --config flow/config.mk > $$log 2>&1; status=$$?; \
	grep "^check_floorplan: \(FAIL\|ok   chains\)" $$log; \
	if [ $$status -eq 1 ] && grep -q "^check_floorplan: FAIL reach: nor2_2: .* points beyond it$$" $$log \
	    && grep -q "^check_floorplan: FAIL, 1 checks failed$$" $$log \
	    && grep -q "^check_floorplan: ok   chains: 16 chains within their domains" $$log; then \
	  echo "check-floorplan-selftest: the thinned nor2_2 spares were caught, and only they"; \
	else \
	  cat $$log; echo "check-floorplan-selftest: the thinned spares were not judged as planned"; exit 1; \
	fi

# Clock trees, with timing repaired in both modes
cts: place
	$(STAGE) cts --after place \
	  --inputs flow/finish.mk flow/post_cts.tcl flow/clock_latency.tcl flow/shift_hold.tcl flow/cell_padding.tcl \
	    flow/digne_orr.sdc constraints/digne_orr_func.sdc constraints/digne_orr_shift.sdc \
	  --outputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc -- \
	  sh -c '$(FLOW_MAKE) do-4_1_cts && \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold > /dev/null'
	$(STAGE) cts-timing --after cts \
	  --inputs flow/corner_timing.tcl constraints/digne_orr_func.sdc constraints/digne_orr_shift.sdc \
	  --outputs $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORT_DIR)/cts_$(mode)_$(corner).txt)) -- \
	  $(MAKE) --no-print-directory stage-timing TIMING_STAGE=cts TIMING_DB=$(RESULTS)/4_cts.odb
	@grep -h "^timing:.*\(VIOLATED\|failing\)\|^clock:" $(REPORT_DIR)/cts_*.txt | grep -v " 0 failing" || true

# Timing of a stage in both modes at both corners, one session each
TIMING_RULES = placement
stage-timing:
	@mkdir -p $(REPORT_DIR)
	@for mode in func shift; do for corner in slow fast; do \
	  parasitics=placement; \
	  if [ "$(TIMING_RULES)" = extracted ]; then \
	    if [ $$corner = slow ]; then parasitics=$(RCX_RULES_slow); else parasitics=$(RCX_RULES_fast); fi; \
	  fi; \
	  report=$(REPORT_DIR)/$(TIMING_STAGE)_$${mode}_$$corner; \
	  TIMING_DB=$(TIMING_DB) TIMING_SDC=constraints/$(DESIGN)_$$mode.sdc TIMING_MODE=$$mode \
	  TIMING_CORNER=$$corner TIMING_PARASITICS=$$parasitics TIMING_REPORT=$$report.txt \
	  SDC_CORNER=$$(case $$corner in slow) echo ss_100C_1v60;; fast) echo ff_n40C_1v95;; esac) \
	    $(PNR_RUN) flow/corner_timing.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
	done; done

# Global routing with antenna repair, and a fresh route of the result that
# fails on any overflow
grt: cts
	$(STAGE) grt --after cts \
	  --inputs flow/finish.mk flow/antennas.tcl flow/route_adjust.tcl flow/route_layers.tcl flow/write_def.tcl \
	    flow/route_check.tcl \
	  --outputs $(RESULTS)/5_1_grt.odb $(FLOW_DIR)/grt.def -- \
	  sh -c '$(FLOW_MAKE) do-5_1_grt && \
	    STAGE_DB=$(RESULTS)/5_1_grt.odb STAGE_DEF=$(FLOW_DIR)/grt.def $(PNR_RUN) flow/write_def.tcl > /dev/null && \
	    mkdir -p $(REPORT_DIR) && \
	    { STAGE_DB=$(RESULTS)/5_1_grt.odb ROUTE_CHECK_REPORT=$(REPORT_DIR)/route_check.rpt \
	        $(PNR_RUN) flow/route_check.tcl > $(FLOW_DIR)/route_check.log 2>&1 || \
	      { grep "GRT-9010\|route_check" $(FLOW_DIR)/route_check.log; exit 1; }; }'
	@grep -h "GRT-9038\] Overflow\|GRT-0752\|GRT-9010\|GRT-9011" $(FLOW_DIR)/logs/sky130hd/$(DESIGN)/base/5_1_grt.log | tail -4
	@grep -h "^route_check:" $(FLOW_DIR)/route_check.log

# Margin of the route check: the same fresh global route with every layer's
# derate raised by 0.02 and by 0.04 of its tracks
ROUTE_MARGIN_DB ?= $(RESULTS)/5_1_grt.odb
route-margin:
	@for margin in 0.00 0.02 0.04; do \
	  STAGE_DB=$(ROUTE_MARGIN_DB) ROUTE_MARGIN=$$margin $(PNR_RUN) flow/route_margin.tcl > $(FLOW_DIR)/route_margin_$$margin.log 2>&1 || \
	    { tail -5 $(FLOW_DIR)/route_margin_$$margin.log; exit 1; }; \
	  grep "^route_margin: derates" $(FLOW_DIR)/route_margin_$$margin.log; \
	done

# Detailed routing and filler cells
route: grt
	$(STAGE) route --after grt \
	  --inputs flow/finish.mk flow/routed_repair.tcl $(ROUTED_REPAIR_HOOK) \
	  --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc -- \
	  $(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and netlist, and timing on extracted parasitics
final: route
	$(STAGE) final --after route \
	  --inputs flow/finish.mk \
	  --outputs $(RESULTS)/6_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v -- \
	  sh -c '$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	    cp $(RESULTS)/6_final.def $(FLOW_DIR)/final.def && cp $(RESULTS)/6_final.v $(FLOW_DIR)/final.v'
	$(STAGE) final-timing --after final \
	  --inputs flow/corner_timing.tcl constraints/digne_orr_func.sdc constraints/digne_orr_shift.sdc \
	  --outputs $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORT_DIR)/final_$(mode)_$(corner).txt)) -- \
	  $(MAKE) --no-print-directory stage-timing TIMING_STAGE=final TIMING_DB=$(RESULTS)/6_final.odb TIMING_RULES=extracted
	@grep -h "^timing:\|^clock:" $(REPORT_DIR)/final_*.txt

# GDS with the SRAM layouts merged and the block's pin shapes drawn as metal
gds: final
	$(STAGE) gds --after final \
	  --inputs flow/finish.mk flow/pin_shapes.py \
	  --outputs $(FLOW_DIR)/final.gds -- \
	  sh -c '$(FLOW_MAKE) do-gds > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }; \
	    klayout -b -r flow/pin_shapes.py -rd source=$(RESULTS)/6_final.gds -rd target=$(FLOW_DIR)/final.gds'

# Setup and hold into the SRAM port gates' enables, by mode and corner
GATE_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
sram-gate-timing:
	@for mode in func shift; do for entry in $(GATE_CORNERS); do \
	  corner=$${entry%%:*}; name=$${entry#*:}; \
	  case $$corner in slow) libs="$(SLOW_LIB_FILES)"; rules=$(RCX_RULES_slow);; \
	    fast) libs="$(FAST_LIB_FILES)"; rules=$(RCX_RULES_fast);; *) libs="$(TYPICAL_LIB_FILES)"; rules=$(RCX_RULES_typical);; esac; \
	  GATE_LIBS="$$libs" GATE_DB=$(RESULTS)/6_final.odb GATE_SDC=constraints/$(DESIGN)_$$mode.sdc GATE_RULES=$$rules \
	  GATE_MODE=$$mode GATE_CORNER=$$name $(PNR_RUN) flow/sram_gate_timing.tcl > $(REPORT_DIR)/sram_gates_$${mode}_$$name.log 2>&1 || \
	    { tail -5 $(REPORT_DIR)/sram_gates_$${mode}_$$name.log; exit 1; }; \
	  grep "^sram_gate_timing:" $(REPORT_DIR)/sram_gates_$${mode}_$$name.log; \
	done; done

# Hand-off views
# One session per mode and corner writes the timing models, the functional
# one extracting the corner first. Then each corner's sessions write the
# constraints as timed, and the slow corner's the netlists and the abstract. The bench's
# stop-restart summary goes with the views.
VIEW_DIR := $(FLOW_DIR)/handoff
VIEW_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
VIEW_NAMES := $(foreach corner,$(VIEW_CORNERS),$(lastword $(subst :, ,$(corner))))
VIEW_SESSIONS := $(foreach corner,$(VIEW_CORNERS),model:func:$(corner) model:shift:$(corner) \
  timed:func:$(corner) timed:shift:$(corner))
views: gds bench-stop-restart
	$(STAGE) views --after gds \
	  --inputs flow/views.tcl flow/sram_hold_model.tcl flow/finish.mk flow/config.mk constraints/digne_orr_func.sdc constraints/digne_orr_shift.sdc \
	  --outputs $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_pg.v \
	    $(foreach name,$(VIEW_NAMES),$(VIEW_DIR)/$(DESIGN)_$(name).spef \
	      $(VIEW_DIR)/$(DESIGN)_func_$(name).lib $(VIEW_DIR)/$(DESIGN)_shift_$(name).lib \
	      $(VIEW_DIR)/$(DESIGN)_func_$(name).sdc $(VIEW_DIR)/$(DESIGN)_shift_$(name).sdc) -- \
	  sh -c 'rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)/logs && cp $(FLOW_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds && \
	    for session in $(VIEW_SESSIONS); do \
	      task=$${session%%:*}; rest=$${session#*:}; mode=$${rest%%:*}; rest=$${rest#*:}; \
	      corner=$${rest%%:*}; name=$${rest#*:}; \
	      case $$corner in slow) rules=$(RCX_RULES_slow);; fast) rules=$(RCX_RULES_fast);; *) rules=$(RCX_RULES_typical);; esac; \
	      log=$(VIEW_DIR)/logs/$${task}_$${mode}_$$name.log; \
	      VIEW_DB=$(RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_TASK=$$task VIEW_MODE=$$mode \
	      VIEW_CORNER=$$corner VIEW_CORNER_NAME=$$name VIEW_RULES=$$rules \
	        $(PNR_RUN) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	      grep "^views:" $$log; \
	    done'
	cp $(HANDOFF_DIR)/stop_restart.txt $(VIEW_DIR)/stop_restart.txt
	@ls -l $(VIEW_DIR)

# Layout pictures: the placed layout and the congestion map of the global
# routes in the build, and the final layout as doc/layout.png
PICTURE_DIR := $(FLOW_DIR)/pictures
pictures: final grt
	@mkdir -p $(PICTURE_DIR)
	@for picture in placed:placed:$(PICTURE_DIR)/placed.png congestion:grt:$(PICTURE_DIR)/congestion.png \
	    routed:final:doc/layout.png; do \
	  stage=$${picture%%:*}; rest=$${picture#*:}; def=$(FLOW_DIR)/$${rest%%:*}.def; file=$${rest#*:}; \
	  PICTURE_STAGE=$$stage PICTURE_DEF=$$def PICTURE_FILE=$$file QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit -threads $(THREADS) flow/pictures.tcl > $(PICTURE_DIR)/$$stage.log 2>&1 || \
	    { tail -20 $(PICTURE_DIR)/$$stage.log; exit 1; }; \
	  grep "^pictures:" $(PICTURE_DIR)/$$stage.log; \
	done

# The layout that this release replaces in the chip: route-008, rebuilt from
# release 1.4's commit in a folder of its own, for sign-off's [frozen] check
# and for comparisons. The checkout's own build/ stays apart.
PREVIOUS_COMMIT := 247074e
PREVIOUS_DIR := build/route-008
previous: $(PREVIOUS_DIR)/final.def

$(PREVIOUS_DIR)/final.def:
	@git cat-file -e $(PREVIOUS_COMMIT)^{commit} || { echo "previous: commit $(PREVIOUS_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(PREVIOUS_DIR) && mkdir -p $(PREVIOUS_DIR)/src/build
	git archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS_DIR)/src
	$(MAKE) -C $(PREVIOUS_DIR)/src gds THREADS=$(THREADS) > $(PREVIOUS_DIR)/gds.log 2>&1 || { tail -20 $(PREVIOUS_DIR)/gds.log; exit 1; }
	cp $(PREVIOUS_DIR)/src/build/flow/final.def $@

# Sign-off from a clean checkout: the layout and its views, the sign-off
# command and the project's own checks. Every part runs, and any failure,
# a missing check target too, fails the target. The sign-off run and the
# project checks go side by side, each into a log of its own, shown at the
# end.
SIGNOFF_DIR := build/signoff/full
SIGNOFF_CHECKS := check-clocks check-scan check-xprop check-floorplan check-floorplan-selftest bench-stop-restart netlist-stop-restart check-views units
SIGNOFF_JOBS ?= 6
SIGNOFF_LOGS := build/signoff/logs
signoff: views previous
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) > $(SIGNOFF_LOGS)/signoff.log 2>&1 & main=$$!; \
	{ status=0; for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check THREADS=4 || { echo "signoff: $$check FAILED"; status=1; }; \
	  done; exit $$status; } > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	status=0; \
	for job in $$main $$checks; do wait $$job || status=1; done; \
	for log in signoff checks; do echo "== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; done; \
	grep -h "^signoff: .* FAILED" $(SIGNOFF_LOGS)/checks.log; \
	exit $$status

# Bench targets
# The testbench's own targets come from tb/tb.mk.
-include tb/tb.mk
-include tb/unit/unit.mk
-include model/model.mk
-include ci.mk
-include scripts/checks.mk

clean:
	rm -rf $(FLOW_DIR)
