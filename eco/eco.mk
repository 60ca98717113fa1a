# Release 1.5: the re-acquisition ECO on route-008
#
# The release 1.4 sources and flow build route-008 as before. These targets
# patch a copy of the sources (eco/*.patch), synthesize the copy for the
# equivalence checks, map the new logic alone, and place and route it on
# route-008's routed database (route-009).

include tools/eco.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LOGIC := $(ECO_DIR)/logic
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_DIR)/results/sky130hd/$(DESIGN)/$(ECO_VARIANT)
ECO_PATCHES := eco/specification.patch eco/rtl.patch eco/model.patch eco/bench.patch
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh)) design.json \
  doc/specification.rst doc/interface.rst
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
ECO_FILL_CELLS := $(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size))
ECO_KIT_LIB := $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_REROUTE ?= flow_touched

.PHONY: eco-src eco-synth eco-synth-run eco-logic eco-place eco-route eco-final eco-gds eco-spares \
        eco-compat eco-bench

# Patched copy of the sources, and its design description
eco-src:
	$(STAGE) eco-src --inputs $(ECO_PATCHES) $(ECO_BASE_FILES) scripts/eco_design \
	  --outputs $(ECO_DIR)/design.json -- \
	  sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl model tb doc design.json $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	    python3 scripts/eco_design $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json'

# Synthesis of the patched RTL, the reference of the equivalence checks
eco-synth: eco-src sram-views
	@$(MAKE) --no-print-directory eco-synth-run
eco-synth-run: SYNTH_DIR := $(ECO_DIR)/synth
eco-synth-run: RTL_FILES := $(ECO_RTL_FILES)
eco-synth-run:
	$(STAGE) eco-synth --after sram-views \
	  --inputs $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/digne_orr_func.sdc \
	  --outputs $(SYNTH_DIR)/$(DESIGN).v -- \
	  sh -c 'mkdir -p $(SYNTH_DIR) && $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'

# The new logic alone, mapped for clk_smp's period
eco-logic: eco-src
	$(STAGE) eco-logic \
	  --inputs $(ECO_SRC)/rtl/resweep_control.sv eco/resweep_patch.sv tools/eco_map.tcl tools/eco.mk \
	  --outputs $(ECO_LOGIC)/patch.v -- \
	  sh -c 'mkdir -p $(ECO_LOGIC) && ECO_MAP_OUT=$(ECO_LOGIC)/patch.v ECO_MAP_TOP=resweep_patch ECO_MAP_PERIOD=12.2 \
	    ECO_MAP_FILES="$(ECO_SRC)/rtl/resweep_control.sv eco/resweep_patch.sv" \
	    $(ECO_MAP_RUN) > $(ECO_LOGIC)/map.log 2>&1 || { tail -20 $(ECO_LOGIC)/map.log; exit 1; }'

# New cells near their taps in route-008
eco-place: eco-logic gds
	$(STAGE) eco-place --after eco-logic gds \
	  --inputs scripts/eco_assign eco/resweep_taps.txt \
	  --outputs $(ECO_LOGIC)/connect.tcl $(ECO_LOGIC)/assign.json -- \
	  python3 scripts/eco_assign --free --patch $(ECO_LOGIC)/patch.v --netlist $(FLOW_DIR)/final.v \
	    --def $(FLOW_DIR)/final.def --liberty $(ECO_KIT_LIB) --taps eco/resweep_taps.txt \
	    --tcl $(ECO_LOGIC)/connect.tcl --report $(ECO_LOGIC)/assign.json

# Placement of the patch in free sites, hold repair under the shift
# constraints as after the base layout's tree, then the flow's routing steps
# The cells of route-008 stay locked and dont_touch through these steps, so
# that the flow's repairs after global and detailed routing buffer and size
# the new logic alone. Its antenna repair at global routing is left out,
# since the diodes that it put beside the SRAMs failed the placement check;
# the detailed router clears antenna violations itself.
eco-route: eco-place
	$(STAGE) eco-route --after eco-place \
	  --inputs flow/eco_route.tcl flow/eco_restore.tcl flow/eco_shift_hold.tcl flow/cell_padding.tcl flow/route_layers.tcl \
	    flow/route_adjust.tcl flow/config.mk flow/finish.mk flow/routed_repair.tcl $(ROUTED_REPAIR_HOOK) \
	  --outputs $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc -- \
	  sh -c 'rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_DIR)/reports && \
	    cp $(RESULTS)/4_cts.sdc $(ECO_RESULTS)/4_cts.sdc && \
	    ECO_REROUTE=$(ECO_REROUTE) ECO_START_DB=$(RESULTS)/6_final.odb ECO_CONNECTIONS=$(ECO_LOGIC)/connect.tcl \
	      ECO_REPORT_DIR=$(ECO_DIR)/reports ECO_DB=$(ECO_RESULTS)/4_1_cts.odb FILL_CELLS="$(ECO_FILL_CELLS)" \
	      $(PNR_RUN) flow/eco_route.tcl > $(ECO_DIR)/eco_route.log 2>&1 || { tail -20 $(ECO_DIR)/eco_route.log; exit 1; }; \
	    grep "^eco_route:" $(ECO_DIR)/eco_route.log; \
	    $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_hold.tcl \
	      RUN_LOG_NAME_STEM=4_2_shift_hold > $(ECO_DIR)/shift_hold.log 2>&1 || { tail -20 $(ECO_DIR)/shift_hold.log; exit 1; }; \
	    $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) SKIP_ANTENNA_REPAIR=1 POST_GLOBAL_ROUTE_TCL= \
	      do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(ECO_DIR)/route.log 2>&1 || \
	      { tail -20 $(ECO_DIR)/route.log; exit 1; }; \
	    ECO_ROUTED_DB=$(ECO_RESULTS)/5_route.odb ECO_HELD_CELLS=$(ECO_DIR)/reports/held_cells.txt \
	      $(PNR_RUN) flow/eco_restore.tcl > $(ECO_DIR)/eco_restore.log 2>&1 || { tail -20 $(ECO_DIR)/eco_restore.log; exit 1; }; \
	    grep "^eco_restore:" $(ECO_DIR)/eco_restore.log'
	@grep -h "Number of violations" $(FLOW_DIR)/logs/sky130hd/$(DESIGN)/$(ECO_VARIANT)/5_2_route.log | tail -1

# Final database, DEF and netlist of route-009, and its timing
eco-final: eco-route
	$(STAGE) eco-final --after eco-route \
	  --inputs flow/finish.mk \
	  --outputs $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v -- \
	  sh -c '$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	      > $(ECO_DIR)/final.log 2>&1 || { tail -20 $(ECO_DIR)/final.log; exit 1; }; \
	    cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def && cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v'
	$(STAGE) eco-final-timing --after eco-final \
	  --inputs flow/corner_timing.tcl constraints/digne_orr_func.sdc constraints/digne_orr_shift.sdc \
	  --outputs $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORT_DIR)/eco_$(mode)_$(corner).txt)) -- \
	  $(MAKE) --no-print-directory stage-timing TIMING_STAGE=eco TIMING_DB=$(ECO_RESULTS)/6_final.odb TIMING_RULES=extracted
	@grep -h "^timing:\|^clock:" $(REPORT_DIR)/eco_*.txt

# GDS of route-009
eco-gds: eco-final
	$(STAGE) eco-gds --after eco-final \
	  --inputs flow/finish.mk flow/pin_shapes.py \
	  --outputs $(ECO_DIR)/final.gds -- \
	  sh -c '$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }; \
	    klayout -b -r flow/pin_shapes.py -rd source=$(ECO_RESULTS)/6_final.gds -rd target=$(ECO_DIR)/final.gds'

# The metal-only form: the new logic on route-008's spare cells alone
# The assignment fails where a spare cannot drive its net within the
# constraints' 0.5 ns transition; the report lists those nets.
ECO_SPARE_KINDS := inv_2 buf_2 nand2_1 nor2_1 and2_1 or2_1 xor2_1 mux2_1 o21ai_1 a21oi_1 dfrtp_1 dfxtp_1 conb_1
ECO_SPARES_DIR := $(ECO_DIR)/spares
ECO_SPARES_RESULTS := $(FLOW_DIR)/results/sky130hd/$(DESIGN)/eco_spares
ECO_SPARES_ASSIGN = python3 scripts/eco_assign --patch $(ECO_SPARES_DIR)/patch.v --netlist $(FLOW_DIR)/final.v \
  --def $(FLOW_DIR)/final.def --liberty $(ECO_KIT_LIB) --taps eco/resweep_taps.txt --seed 3
.PHONY: eco-spares-map eco-spares-route
eco-spares-map: eco-src gds
	@mkdir -p $(ECO_SPARES_DIR)
	ECO_MAP_OUT=$(ECO_SPARES_DIR)/patch.v ECO_MAP_TOP=resweep_patch ECO_CELL_KINDS="$(ECO_SPARE_KINDS)" \
	  ECO_MAP_FILES="$(ECO_SRC)/rtl/resweep_control.sv eco/resweep_patch.sv" \
	  $(ECO_MAP_RUN) > $(ECO_SPARES_DIR)/map.log 2>&1 || { tail -20 $(ECO_SPARES_DIR)/map.log; exit 1; }

eco-spares: eco-spares-map
	$(ECO_SPARES_ASSIGN) --slew 0.5 --tcl $(ECO_SPARES_DIR)/connect.tcl --report $(ECO_SPARES_DIR)/assign.json

# The same logic with loads held only to Liberty's limits, routed as it
# stands by the flow's steps with every repair left out (a repair adds
# cells), and timed at both corners: the spares' transitions and the
# clock arrivals show why the form cannot close.
eco-spares-route: eco-spares-map
	$(ECO_SPARES_ASSIGN) --keep-going --tcl $(ECO_SPARES_DIR)/connect_liberty.tcl \
	  --report $(ECO_SPARES_DIR)/assign_liberty.json
	rm -rf $(ECO_SPARES_RESULTS) && mkdir -p $(ECO_SPARES_RESULTS) && cp $(RESULTS)/4_cts.sdc $(ECO_SPARES_RESULTS)/4_cts.sdc
	ECO_REROUTE=flow ECO_START_DB=$(RESULTS)/6_final.odb ECO_CONNECTIONS=$(ECO_SPARES_DIR)/connect_liberty.tcl \
	  ECO_REPORT_DIR=$(ECO_SPARES_DIR) ECO_DB=$(ECO_SPARES_RESULTS)/4_cts.odb \
	  $(PNR_RUN) flow/eco_route.tcl > $(ECO_SPARES_DIR)/eco_route.log 2>&1 || { tail -20 $(ECO_SPARES_DIR)/eco_route.log; exit 1; }
	$(FLOW_MAKE) FLOW_VARIANT=eco_spares SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 POST_GLOBAL_ROUTE_TCL= \
	  POST_DETAIL_ROUTE_TCL= MAX_REPAIR_ANTENNAS_ITER_DRT= \
	  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  > $(ECO_SPARES_DIR)/route.log 2>&1 || { tail -20 $(ECO_SPARES_DIR)/route.log; exit 1; }
	@grep -h "Number of violations" $(FLOW_DIR)/logs/sky130hd/$(DESIGN)/eco_spares/5_2_route.log | tail -1
	$(MAKE) --no-print-directory stage-timing TIMING_STAGE=eco_spares TIMING_DB=$(ECO_SPARES_RESULTS)/6_final.odb TIMING_RULES=extracted
	@grep -h "^timing:.*clk_smp\|^clock:.*clk_smp" $(REPORT_DIR)/eco_spares_*.txt
	@for report in $(REPORT_DIR)/eco_spares_func_slow.txt; do \
	  echo "eco-spares-route: $$(sed -n '/^max slew/,/^max capacitance/p' $$report | grep -c VIOLATED) transition and \
	    $$(sed -n '/^max capacitance/,/^max fanout/p' $$report | grep -c VIOLATED) load violations at ss, functional mode"; \
	done

# Bench of the patched sources
# The patched runs hold the new cases; the locked bench's own files,
# unpatched, run against the patched RTL and model (make eco-compat).
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_COMPAT_DIR := $(ECO_DIR)/compat
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["files"]))' 2>/dev/null)
ECO_COMPAT_FILES = $(ECO_SRC)/model/orr_model_pkg.sv $(ECO_SRC)/model/orr_receiver_pkg.sv tb/orr_bench_pkg.sv \
  tb/orr_signal_source.sv tb/orr_record_sink.sv tb/orr_apb_master.sv tb/digne_orr_tb.sv
ECO_VERILATE = verilator --binary --timing --quiet-stats -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module digne_orr_tb

eco-bench eco-compat: eco-src
	@$(MAKE) --no-print-directory $@-run

# build once for each set of sources, then run every run as the bench does
define eco_bench_recipe
	$(STAGE) $(1)-build --inputs $(BENCH_MODELS) $(ECO_RTL_FILES) $(4) $(wildcard $(3)/*.svh) \
	  --outputs $(2)/obj/Vdigne_orr_tb -- \
	  sh -c 'rm -rf $(2) && mkdir -p $(2) && $(ECO_VERILATE) -I$(3) -I$(ECO_SRC)/rtl --Mdir $(2)/obj \
	    $(BENCH_MODELS) $(ECO_RTL_FILES) $(4) > $(2)/build.log 2>&1 || { tail -40 $(2)/build.log; exit 1; }'
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(2)/obj/Vdigne_orr_tb +test=$$run +seed=1 > $(2)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  printf '%-12s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed
endef

eco-bench-run:
	$(call eco_bench_recipe,eco-bench,$(ECO_BENCH_DIR),$(ECO_SRC)/tb,$(ECO_BENCH_FILES))

eco-compat-run:
	$(call eco_bench_recipe,eco-compat,$(ECO_COMPAT_DIR),tb,$(ECO_COMPAT_FILES))

# Stop-restart runs of the patched bench, and X propagation on route-009's
# netlist
# The bench's own stop runs pass on route-009's netlist in sign-off's gate
# simulation; the 20-point stop-restart runs use the RTL bench, as for
# route-008 (a Verilator build of the bench with the kit's cell models took
# 27 minutes). The kit's cell models take their functional form from two
# defines, which a file of their own gives the four-state simulator.
ECO_CELL_MODELS = $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
ECO_SRAM_MODELS = $(wildcard tb/models/sky130_sram_*.sv)
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff_checks

eco-stop-restart: eco-bench
	python3 scripts/bench_stop_restart --bench $(ECO_BENCH_DIR)/obj/Vdigne_orr_tb \
	  --summary $(ECO_HANDOFF_DIR)/stop_restart.txt --logs $(CHECK_DIR)/eco_stop_restart
	@if [ -d $(ECO_VIEW_DIR) ]; then cp $(ECO_HANDOFF_DIR)/stop_restart.txt $(ECO_VIEW_DIR)/stop_restart.txt; fi

eco-xprop: eco-src eco-final
	@$(MAKE) --no-print-directory $@-run

eco-xprop-run:
	@mkdir -p $(CHECK_DIR)/eco_xprop
	@printf '`define FUNCTIONAL\n`define UNIT_DELAY\n' > $(CHECK_DIR)/eco_xprop/cell_defines.v
	python3 scripts/check_xprop --sim '$(SIM_RUN)' --source $(CHECK_DIR)/eco_xprop/cell_defines.v \
	  $(addprefix --source ,$(ECO_CELL_MODELS) $(ECO_SRAM_MODELS) $(ECO_DIR)/final.v) --out $(CHECK_DIR)/eco_xprop

# Hand-off views of route-009, one session per mode and corner as for
# route-008; make eco-stop-restart adds the bench's stop-restart summary
ECO_VIEW_DIR := $(ECO_DIR)/handoff
eco-views: eco-gds
	$(STAGE) eco-views --after eco-gds \
	  --inputs flow/views.tcl flow/sram_hold_model.tcl flow/finish.mk flow/config.mk constraints/digne_orr_func.sdc constraints/digne_orr_shift.sdc \
	  --outputs $(ECO_VIEW_DIR)/$(DESIGN).gds $(ECO_VIEW_DIR)/$(DESIGN).lef $(ECO_VIEW_DIR)/$(DESIGN).v $(ECO_VIEW_DIR)/$(DESIGN)_pg.v \
	    $(foreach name,$(VIEW_NAMES),$(ECO_VIEW_DIR)/$(DESIGN)_$(name).spef \
	      $(ECO_VIEW_DIR)/$(DESIGN)_func_$(name).lib $(ECO_VIEW_DIR)/$(DESIGN)_shift_$(name).lib \
	      $(ECO_VIEW_DIR)/$(DESIGN)_func_$(name).sdc $(ECO_VIEW_DIR)/$(DESIGN)_shift_$(name).sdc) -- \
	  sh -c 'rm -rf $(ECO_VIEW_DIR) && mkdir -p $(ECO_VIEW_DIR)/logs && cp $(ECO_DIR)/final.gds $(ECO_VIEW_DIR)/$(DESIGN).gds && \
	    for session in $(VIEW_SESSIONS); do \
	      task=$${session%%:*}; rest=$${session#*:}; mode=$${rest%%:*}; rest=$${rest#*:}; \
	      corner=$${rest%%:*}; name=$${rest#*:}; \
	      case $$corner in slow) rules=$(RCX_RULES_slow);; fast) rules=$(RCX_RULES_fast);; *) rules=$(RCX_RULES_typical);; esac; \
	      log=$(ECO_VIEW_DIR)/logs/$${task}_$${mode}_$$name.log; \
	      VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_DIR=$(ECO_VIEW_DIR) VIEW_TASK=$$task VIEW_MODE=$$mode \
	      VIEW_CORNER=$$corner VIEW_CORNER_NAME=$$name VIEW_RULES=$$rules \
	        $(PNR_RUN) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	      grep "^views:" $$log; \
	    done'
	@ls -l $(ECO_VIEW_DIR)

# The project's own checks on route-009
ECO_CHECK_DIR := $(ECO_DIR)/checks
.PHONY: eco-masks eco-picture eco-views eco-check-clocks eco-check-scan eco-check-floorplan eco-check-floorplan-selftest eco-check-views
eco-check-clocks: eco-views
	$(MAKE) --no-print-directory check-clocks CHECK_DEF=$(ECO_DIR)/final.def VIEW_DIR=$(ECO_VIEW_DIR) CHECK_DIR=$(ECO_CHECK_DIR)

eco-check-scan: eco-final
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_DIR=$(ECO_CHECK_DIR)

# The ECO's flops without scan are taken by the ECO's own list alone
eco-check-floorplan: eco-final
	python3 scripts/check_floorplan --def $(ECO_DIR)/final.def --stage final --config flow/config.mk \
	  --unchained eco/unchained_flops.txt

# With the ECO's list, the check still fails on a functional flop in no
# chain, and on listed names that the layout lacks (the case has none of them)
eco-check-floorplan-selftest:
	@mkdir -p $(ECO_CHECK_DIR)
	@log=$(ECO_CHECK_DIR)/check_floorplan_unchained.log; \
	python3 scripts/check_floorplan --def $(UNCHAINED_CASE)/unchained.def --stage placed \
	    --config flow/config.mk --unchained eco/unchained_flops.txt > $$log 2>&1; status=$$?; \
	grep "^check_floorplan: FAIL" $$log; \
	if [ $$status -eq 1 ] && grep -q "^check_floorplan: FAIL chains: 1 scan flops in no chain, first u_track.lock_q$$" $$log \
	    && grep -q "^check_floorplan: FAIL scan: 29 flops of eco/unchained_flops.txt are not in the layout" $$log \
	    && grep -q "^check_floorplan: FAIL, 2 checks failed$$" $$log; then \
	  echo "eco-check-floorplan-selftest: the unchained functional flop was caught beside the ECO's list"; \
	else \
	  cat $$log; echo "eco-check-floorplan-selftest: the unchained case was not judged as planned"; exit 1; \
	fi

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views RESULTS=$(ECO_RESULTS) CHECK_DEF=$(ECO_DIR)/final.def \
	  VIEW_DIR=$(ECO_VIEW_DIR) CHECK_DIR=$(ECO_CHECK_DIR)

ECO_CHECKS := eco-check-floorplan eco-check-floorplan-selftest eco-check-clocks eco-xprop eco-check-scan \
  eco-compat eco-bench eco-stop-restart eco-check-views

# Sign-off of route-009 and the project's own checks on it
ECO_SIGNOFF_DIR := build/signoff/eco
eco-signoff: eco-views eco-synth
	@status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	for check in $(ECO_CHECKS); do \
	  echo "eco-signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check THREADS=$(THREADS) || { echo "eco-signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Masks that route-009 changes: route-008's and route-009's GDS compared
# layer by layer
eco-masks: eco-gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(FLOW_DIR)/final.gds $(ECO_DIR)/final.gds $(ECO_DIR)/masks.txt

# Picture of the new cells in route-009, as doc/eco-1.5.png
eco-picture: eco-final
	python3 scripts/eco_new_cells $(FLOW_DIR)/final.def $(ECO_DIR)/final.def > $(ECO_DIR)/new_cells.txt
	ECO_PICTURE_DEF=$(ECO_DIR)/final.def ECO_PICTURE_CELLS=$(ECO_DIR)/new_cells.txt ECO_PICTURE_FILE=doc/eco-1.5.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@grep "^eco_picture:" $(ECO_DIR)/picture.log
