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

# Stop-restart runs of the bench on a routed netlist
.PHONY: netlist-stop-restart netlist-stop-restart-selftest

# The kit's functional cell models hold each flip-flop's state in a
# sequential UDP. Verilator turns it into a blocking assignment and drops
# its UNIT_DELAY, so a flip-flop can take its neighbour's new value on the
# same edge. The netlist is therefore flattened with the cells' Liberty
# functions, whose flip-flops use nonblocking assignments. Only the clock
# gates, which Liberty gives as a state table, keep the kit's model.
NETLIST ?= $(FLOW_DIR)/final.v
NETLIST_BENCH_SRC ?= .
NETLIST_BENCH_DIR ?= $(CHECK_DIR)/netlist_bench
NETLIST_STARTS ?= random1 random2 random3 ones
NETLIST_LIBERTY := $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
NETLIST_SRAM_MODELS = $(wildcard $(NETLIST_BENCH_SRC)/tb/models/sky130_sram_*.sv)
NETLIST_BENCH_FILES = $(addprefix $(NETLIST_BENCH_SRC)/,$(BENCH_SOURCES))
netlist-stop-restart netlist-stop-restart-selftest: THREADS = 2

# The bench's main process is one coroutine of about 150,000 lines, which
# the compiler takes 90 s to build at -O0 against 17 min at -O1, while the
# four runs slow down by about one minute in all.
# The flip-flops start from random values or all ones, as in sign-off's gate
# runs. A reset that is low from time zero gives no edge unless
# --x-initial-edge is set, and a register whose gated clock does not run
# during reset then keeps its random start value.
NETLIST_VERILATE = verilator --binary --timing --quiet-stats -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module digne_orr_tb -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --x-initial-edge -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

define netlist_bench_build
	@test -f "$(1)" || { echo "netlist-stop-restart: FAIL the netlist $(1) is missing"; exit 1; }
	@test -n "$(BENCH_SOURCES)" -a -n "$(NETLIST_SRAM_MODELS)" || \
	  { echo "netlist-stop-restart: FAIL no bench sources or memory models under $(NETLIST_BENCH_SRC)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	@echo "netlist-stop-restart: flattening $(1) with the Liberty functions"
	@yosys -q -l $(2)/flatten.log -p 'read_liberty -ignore_miss_func $(NETLIST_LIBERTY); \
	    read_verilog -sv -lib $(NETLIST_SRAM_MODELS); read_verilog $(1); hierarchy -top $(DESIGN); \
	    flatten; hierarchy -top $(DESIGN); write_verilog -noattr $(2)/netlist.v' > /dev/null 2>&1 || \
	  { tail -20 $(2)/flatten.log; echo "netlist-stop-restart: FAIL flattening $(1)"; exit 1; }
	@left=$$(grep -o '^ *sky130_fd_sc_hd__[a-z0-9_]* ' $(2)/netlist.v | sort -u | grep -v '__s*dlclkp_'); \
	if [ -n "$$left" ]; then echo "netlist-stop-restart: FAIL cells without a Liberty function:" $$left; exit 1; fi
	@echo "netlist-stop-restart: building the bench in $(2)"
	@start=$$(date +%s); \
	$(NETLIST_VERILATE) -I$(NETLIST_BENCH_SRC)/tb --Mdir $(2)/obj \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(NETLIST_SRAM_MODELS) $(2)/netlist.v \
	  $(NETLIST_BENCH_FILES) > $(2)/build.log 2>&1 || \
	  { tail -40 $(2)/build.log; echo "netlist-stop-restart: FAIL the bench build"; exit 1; }; \
	echo "netlist-stop-restart: bench built in $$(( $$(date +%s) - start )) s"
endef

# run the four stop runs from each start, then join the summaries
define netlist_bench_runs
	@status=0; rm -f $(1)/stop_restart.txt; \
	for start in $(NETLIST_STARTS); do \
	  case $$start in \
	    ones) plusargs="+verilator+rand+reset+1";; \
	    random[0-9]*) plusargs="+verilator+rand+reset+2 +verilator+seed+$${start#random}";; \
	    *) echo "netlist-stop-restart: FAIL unknown start $$start"; exit 1;; \
	  esac; \
	  echo "netlist-stop-restart: start $$start ($$plusargs)"; \
	  python3 scripts/bench_stop_restart --bench $(1)/obj/Vdigne_orr_tb \
	    --summary $(1)/stop_restart_$$start.txt --logs $(1)/$$start \
	    $$(for plusarg in $$plusargs; do printf -- '--plusarg %s ' $$plusarg; done) || status=1; \
	  { echo "Start $$start"; cat $(1)/stop_restart_$$start.txt; echo; } >> $(1)/stop_restart.txt; \
	done; \
	grep -H "passed, .* failed" $(1)/stop_restart_*.txt; \
	exit $$status
endef

netlist-stop-restart:
	$(call netlist_bench_build,$(NETLIST),$(NETLIST_BENCH_DIR))
	$(call netlist_bench_runs,$(NETLIST_BENCH_DIR))

# The runs must fail on a copy of the netlist whose record outputs carry
# sequence bits 0 and 1 swapped
NETLIST_BAD_DIR ?= $(CHECK_DIR)/netlist_bench_bad
netlist-stop-restart-selftest:
	@mkdir -p $(NETLIST_BAD_DIR)
	sed -e 's/(rec_data\[48\])/(rec_data_swap)/' -e 's/(rec_data\[49\])/(rec_data[48])/' \
	  -e 's/(rec_data_swap)/(rec_data[49])/' $(NETLIST) > $(NETLIST_BAD_DIR)/swapped.v
	@test $$(diff $(NETLIST) $(NETLIST_BAD_DIR)/swapped.v | grep -c '^>') -eq 2 || \
	  { echo "netlist-stop-restart-selftest: the two record outputs were not found in $(NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory netlist-stop-restart NETLIST=$(NETLIST_BAD_DIR)/swapped.v \
	    NETLIST_BENCH_DIR=$(NETLIST_BAD_DIR)/bench NETLIST_STARTS=random1 > $(NETLIST_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep "FAIL" $(NETLIST_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^0 passed, 4 failed" $(NETLIST_BAD_DIR)/bench/stop_restart_random1.txt \
	    && grep -q "MISMATCH record seq" $(NETLIST_BAD_DIR)/bench/stop_restart_random1.txt; then \
	  echo "netlist-stop-restart-selftest: the swapped record bits were caught in every run"; \
	else \
	  tail -30 $(NETLIST_BAD_DIR)/check.log; echo "netlist-stop-restart-selftest: the swapped record bits were not caught"; exit 1; \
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

# Survivor 99 of the mutant draw, resweep_control's reached_q never reset,
# proved equal to the RTL at the ports by property-directed reachability,
# from any start after one reset cycle, in both forms the mutant can take.
# The proof must also fail on a real fault of the same register.
MUTANT_DIR := $(CHECK_DIR)/mutant_reached
MUTANT_CASE := tests/cases/mutant_reached
.PHONY: mutant-equivalence

define mutant_proof
	@printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread -formal resweep_control.sv mutant_$(1).sv wrap_$(1).sv\nprep -top wrap_$(1)\nasync2sync\n\n[files]\n$(abspath rtl/resweep_control.sv)\n$(abspath $(MUTANT_DIR))/mutant_$(1).sv\n$(abspath $(MUTANT_CASE))/wrap_$(1).sv\n' > $(MUTANT_DIR)/$(1).sby
	@cd $(MUTANT_DIR) && timeout 600 sby -f $(1).sby > $(1).log 2>&1; echo $$? > $(1).status
endef

mutant-equivalence:
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	python3 $(MUTANT_CASE)/make_mutants.py rtl/resweep_control.sv $(MUTANT_DIR)
	$(call mutant_proof,hold)
	$(call mutant_proof,free)
	$(call mutant_proof,late)
	@status=0; \
	for form in hold free; do \
	  if [ "$$(cat $(MUTANT_DIR)/$$form.status)" = 0 ] && grep -q "DONE (PASS" $(MUTANT_DIR)/$$form.log; then \
	    echo "mutant-equivalence: $$form proved equal to the RTL"; \
	  else echo "mutant-equivalence: FAIL $$form not proved ($(MUTANT_DIR)/$$form.log)"; status=1; fi; \
	done; \
	if grep -q "DONE (FAIL" $(MUTANT_DIR)/late.log; then \
	  echo "mutant-equivalence: the '>' fault was found, as it must be"; \
	else echo "mutant-equivalence: FAIL the '>' fault was not found ($(MUTANT_DIR)/late.log)"; status=1; fi; \
	exit $$status
