# Layout, scan, X and bench checks

CHECK_DIR := build/checks
CHECK_DEF ?= $(FLOW_DIR)/final.def
CHECK_SDC_FUNC := constraints/$(DESIGN)_func.sdc
CHECK_SDC_SHIFT := constraints/$(DESIGN)_shift.sdc

# Clock trees
.PHONY: check-clocks check-clocks-selftest

# The hand-off views' SPEF per corner, which must exist
CLOCK_SPEF = --spef ss_100C_1v60=$(VIEW_DIR)/$(DESIGN)_ss_100C_1v60.spef \
  --spef tt_025C_1v80=$(VIEW_DIR)/$(DESIGN)_tt_025C_1v80.spef \
  --spef ff_n40C_1v95=$(VIEW_DIR)/$(DESIGN)_ff_n40C_1v95.spef
CLOCK_VIEWS = --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(addprefix --lef ,$(ADDITIONAL_LEFS)) $(addprefix --macro-lib ,$(SRAM_LIBS))
CLOCK_PNR = $(PNR_RUN)
check-clocks check-clocks-selftest: THREADS = 4

check-clocks:
	python3 scripts/check_clocks --def $(CHECK_DEF) --limits scripts/clock_limits.toml \
	  --mode func=$(CHECK_SDC_FUNC) --mode shift=$(CHECK_SDC_SHIFT) \
	  $(CLOCK_SPEF) --pnr "$(CLOCK_PNR)" $(CLOCK_VIEWS) --out $(CHECK_DIR)/clocks

# The check must fail on limits that the tree cannot meet and on a
# clock-path slew limit below the tree's slew
check-clocks-selftest:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_clocks --def $(CHECK_DEF) --limits tests/cases/clock_limits/tight.toml \
	    --mode func=$(CHECK_SDC_FUNC),tests/cases/clock_slew/clock_path.sdc \
	    $(CLOCK_SPEF) --pnr "$(CLOCK_PNR)" $(CLOCK_VIEWS) --out $(CHECK_DIR)/clocks_bad \
	    > $(CHECK_DIR)/check_clocks_bad.log 2>&1; status=$$?; \
	grep "^check_clocks: FAIL" $(CHECK_DIR)/check_clocks_bad.log | head -8; \
	if [ $$status -eq 1 ] && grep -q "FAIL func ss_100C_1v60 clk_smp: skew" $(CHECK_DIR)/check_clocks_bad.log \
	    && grep -q "FAIL func ss_100C_1v60 clk_smp: latency" $(CHECK_DIR)/check_clocks_bad.log \
	    && grep -q "FAIL func .* clk_smp: slew at [0-9]* pins over 0.1 ns" $(CHECK_DIR)/check_clocks_bad.log; then \
	  echo "check-clocks-selftest: the bad limits and slew limit were caught"; \
	else \
	  tail -20 $(CHECK_DIR)/check_clocks_bad.log; echo "check-clocks-selftest: the bad case was not caught"; exit 1; \
	fi

# Scan chains
.PHONY: check-scan check-scan-selftest

CHECK_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_REPORT := $(REPORT_DIR)/sky130hd/$(DESIGN)/base/scan_chains.txt
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_CELLS = --cells $(KIT_VERILOG)/primitives.v --cells $(KIT_VERILOG)/sky130_fd_sc_hd.v \
  $(addprefix --model ,$(wildcard tb/models/sky130_sram_*.sv))

check-scan:
	python3 scripts/check_scan --netlist $(CHECK_NETLIST) --chains $(SCAN_REPORT) $(SCAN_CELLS) --out $(CHECK_DIR)/scan

# The flush must fail on a copy of the netlist with one scan input cut
check-scan-selftest:
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/scan_break/break_chain $(CHECK_NETLIST) $(SCAN_REPORT) $(CHECK_DIR)/scan_broken.v
	@python3 scripts/check_scan --netlist $(CHECK_DIR)/scan_broken.v --chains $(SCAN_REPORT) $(SCAN_CELLS) \
	    --out $(CHECK_DIR)/scan_bad > $(CHECK_DIR)/check_scan_bad.log 2>&1; status=$$?; \
	grep "^check_scan: FAIL" $(CHECK_DIR)/check_scan_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^check_scan: FAIL chain 5 " $(CHECK_DIR)/check_scan_bad.log \
	    && [ $$(grep -c "^check_scan: FAIL chain" $(CHECK_DIR)/check_scan_bad.log) -eq 1 ]; then \
	  echo "check-scan-selftest: the cut chain was caught, and only that one"; \
	else \
	  tail -30 $(CHECK_DIR)/check_scan_bad.log; echo "check-scan-selftest: the cut chain was not caught"; exit 1; \
	fi

# X propagation in the four-state simulator
.PHONY: check-xprop check-xprop-selftest

# SIM_RUN comes from the tool bindings, a shell command that reads
# $$SIM_FILES, $$SIM_TOP and $$SIM_SEED, and holds no single quote.
XPROP_SOURCES = $(wildcard tb/models/*.sv) $(RTL_FILES)

check-xprop:
	python3 scripts/check_xprop --sim '$(SIM_RUN)' $(addprefix --source ,$(XPROP_SOURCES)) --out $(CHECK_DIR)/xprop

# The bench must fail on a copy of the APB slave whose scratch register has
# no reset, read before it is written
check-xprop-selftest:
	@mkdir -p $(CHECK_DIR)/xprop_bad
	@cp rtl/apb_slave.sv $(CHECK_DIR)/xprop_bad/apb_slave.sv
	patch -s $(CHECK_DIR)/xprop_bad/apb_slave.sv tests/cases/xprop_no_reset/scratch_no_reset.patch
	@python3 scripts/check_xprop --sim '$(SIM_RUN)' \
	    $(addprefix --source ,$(subst rtl/apb_slave.sv,$(CHECK_DIR)/xprop_bad/apb_slave.sv,$(XPROP_SOURCES))) \
	    --out $(CHECK_DIR)/xprop_bad > $(CHECK_DIR)/check_xprop_bad.log 2>&1; status=$$?; \
	grep "unknown apb_prdata\|^check_xprop: FAIL" $(CHECK_DIR)/check_xprop_bad.log; \
	if [ $$status -eq 1 ] && grep -q "xprop: unknown apb_prdata .* reading 0x010" $(CHECK_DIR)/check_xprop_bad.log; then \
	  echo "check-xprop-selftest: the register without reset was caught"; \
	else \
	  tail -20 $(CHECK_DIR)/check_xprop_bad.log; echo "check-xprop-selftest: the register without reset was not caught"; exit 1; \
	fi

# Floorplan, utilization and scan targets on the final layout
.PHONY: check-final-floorplan check-final-floorplan-selftest

check-final-floorplan:
	python3 scripts/check_floorplan --def $(CHECK_DEF) --stage final --config flow/config.mk

# The utilization check must fail under a bound below the layout's own
check-final-floorplan-selftest:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_floorplan --def $(CHECK_DEF) --stage final --config flow/config.mk --util-max 40 \
	    > $(CHECK_DIR)/check_floorplan_util.log 2>&1; status=$$?; \
	grep "^check_floorplan: FAIL" $(CHECK_DIR)/check_floorplan_util.log; \
	if [ $$status -eq 1 ] && grep -q "^check_floorplan: FAIL utilization: .* over 40 %" $(CHECK_DIR)/check_floorplan_util.log; then \
	  echo "check-final-floorplan-selftest: the utilization over the bound was caught"; \
	else \
	  cat $(CHECK_DIR)/check_floorplan_util.log; echo "check-final-floorplan-selftest: not caught"; exit 1; \
	fi

# Stop-restart runs of the bench, summarized for hand-off
.PHONY: bench-stop-restart bench-stop-restart-selftest

# The bench is built by its own rule into a folder of these checks, so that
# a build of the shared bench folder running at the same time is left alone.
HANDOFF_DIR := build/handoff
STOP_BENCH_DIR := $(CHECK_DIR)/bench
STOP_BENCH = $(STOP_BENCH_DIR)/obj/Vdigne_orr_tb

bench-stop-restart:
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(STOP_BENCH_DIR)
	python3 scripts/bench_stop_restart --bench $(STOP_BENCH) --summary $(HANDOFF_DIR)/stop_restart.txt \
	  --logs $(CHECK_DIR)/stop_restart

# The runs must fail when the watchdog ends them early
bench-stop-restart-selftest:
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(STOP_BENCH_DIR)
	@python3 scripts/bench_stop_restart --bench $(STOP_BENCH) --summary $(CHECK_DIR)/stop_restart_bad.txt \
	    --logs $(CHECK_DIR)/stop_restart_bad --plusarg +watchdog_ns=20000 > $(CHECK_DIR)/stop_restart_bad.log 2>&1; \
	status=$$?; grep "FAIL" $(CHECK_DIR)/stop_restart_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^0 passed, 4 failed" $(CHECK_DIR)/stop_restart_bad.txt; then \
	  echo "bench-stop-restart-selftest: the runs cut short were caught"; \
	else \
	  cat $(CHECK_DIR)/stop_restart_bad.log; echo "bench-stop-restart-selftest: not caught"; exit 1; \
	fi

# Hand-off views
.PHONY: check-views check-views-selftest

# Each corner is named with its Liberty files and extraction rules.
VIEW_CHECK = python3 scripts/check_views --db $(RESULTS)/6_final.odb --def $(CHECK_DEF) --pnr "$(PNR_RUN)" \
  --corner ss_100C_1v60 "$(SLOW_LIB_FILES)" $(RCX_RULES_slow) \
  --corner tt_025C_1v80 "$(TYPICAL_LIB_FILES)" $(RCX_RULES_typical) \
  --corner ff_n40C_1v95 "$(FAST_LIB_FILES)" $(RCX_RULES_fast) \
  --mode func=$(CHECK_SDC_FUNC) --mode shift=$(CHECK_SDC_SHIFT) --chains "$(SCAN_CHAINS)"
check-views check-views-selftest: THREADS = 4

check-views:
	$(VIEW_CHECK) --views $(VIEW_DIR) --out $(CHECK_DIR)/views

# The check must fail on views with one model arc left out, one model arc
# late by 50 ps, and the abstract's met5 obstruction over the supply pins
check-views-selftest:
	@rm -rf $(CHECK_DIR)/views/bad && mkdir -p $(CHECK_DIR)/views/bad
	python3 tests/cases/bad_views/break_views $(VIEW_DIR) $(CHECK_DIR)/views/bad/handoff
	@$(VIEW_CHECK) --views $(CHECK_DIR)/views/bad/handoff --out $(CHECK_DIR)/views/bad/check \
	    > $(CHECK_DIR)/views/bad/check.log 2>&1; status=$$?; \
	grep "^check_views: FAIL" $(CHECK_DIR)/views/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^check_views: FAIL, 4 failures" $(CHECK_DIR)/views/bad/check.log \
	    && grep -q "FAIL shift ff_n40C_1v95: scan_in\[3\] hold to clk_smp is missing in the model" $(CHECK_DIR)/views/bad/check.log \
	    && grep -q "FAIL func ss_100C_1v60: rec_valid clock to output, late: .* over the bound" $(CHECK_DIR)/views/bad/check.log \
	    && grep -q "FAIL abstract: a met5 obstruction covers supply pin VDD" $(CHECK_DIR)/views/bad/check.log \
	    && grep -q "FAIL abstract: a met5 obstruction covers supply pin VSS" $(CHECK_DIR)/views/bad/check.log; then \
	  echo "check-views-selftest: the missing arc, the late arc and the covered supply pins were caught"; \
	else \
	  tail -20 $(CHECK_DIR)/views/bad/check.log; echo "check-views-selftest: the bad views were not caught"; exit 1; \
	fi
