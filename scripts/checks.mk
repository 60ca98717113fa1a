# Layout, scan, X and bench checks

CHECK_DIR := build/checks
CHECK_DEF ?= $(FLOW_DIR)/final.def
CHECK_SDC_FUNC := constraints/$(DESIGN)_func.sdc
CHECK_SDC_SHIFT := constraints/$(DESIGN)_shift.sdc

# Clock trees
.PHONY: check-clocks check-clocks-selftest

# The hand-off views' SPEF per corner; without them the estimate is used.
CLOCK_SPEF = --spef ss_100C_1v60=$(VIEW_DIR)/$(DESIGN)_slow.spef \
  --spef tt_025C_1v80=$(VIEW_DIR)/$(DESIGN)_typical.spef \
  --spef ff_n40C_1v95=$(VIEW_DIR)/$(DESIGN)_fast.spef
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

