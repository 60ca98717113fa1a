# Unit testbenches, built with Verilator into build/units/

UNIT_DIR := build/units
UNIT_BENCHES := orr_frontend_tb orr_acq_tb orr_track_tb orr_carrier_tb orr_time_tb time_receiver_tb \
                orr_snap_tb orr_apb_tb time_carry_tb sram_gates_tb
UNIT_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
UNIT_MODELS := $(wildcard tb/models/*.sv)

# Runs that fail on the present design and stay in as listed misses, none at present
UNIT_MISSES :=

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))

# Build and run one unit bench
define UNIT_BENCH
$(UNIT_DIR)/$(1)/V$(1): tb/unit/$(1).sv $(UNIT_MODELS) $(UNIT_RTL)
	@mkdir -p $(UNIT_DIR)/$(1)
	verilator --binary --timing --quiet-stats -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(1) -Itb -Irtl --Mdir $(UNIT_DIR)/$(1) -o V$(1) \
	  $(UNIT_MODELS) $(UNIT_RTL) tb/unit/$(1).sv > $(UNIT_DIR)/$(1)/build.log 2>&1 || \
	  (tail -40 $(UNIT_DIR)/$(1)/build.log; exit 1)

unit-$(1): $(UNIT_DIR)/$(1)/V$(1)
	$(UNIT_DIR)/$(1)/V$(1) $$(UNIT_ARGS) > $(UNIT_DIR)/$(1).log 2>&1; status=$$$$?; tail -5 $(UNIT_DIR)/$(1).log; exit $$$$status
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call UNIT_BENCH,$(bench))))

# Run every unit bench and the APB bench's pause run. A run passes when it
# exits 0, prints a line that starts with PASS and none that starts with
# FAIL. A listed miss that fails is reported as such; one that passes fails
# the target, so that the list is kept true.
units: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench)/V$(bench))
	@failed=0; for run in $(UNIT_BENCHES) orr_apb_tb+pause; do \
	  bench=$${run%%+*}; args=""; case $$run in *+*) args="+$${run#*+}";; esac; \
	  log=$(UNIT_DIR)/$$(echo $$run | tr '+' '_').log; \
	  $(UNIT_DIR)/$$bench/V$$bench $$args > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^PASS" $$log && ! grep -q "^FAIL" $$log; then verdict=pass; else verdict=fail; fi; \
	  case " $(UNIT_MISSES) " in *" $$run "*) listed=1;; *) listed=0;; esac; \
	  if [ $$verdict = fail ] && [ $$listed = 1 ]; then \
	    echo "units: $$run fails, a listed miss: $$(grep -m3 '^FAIL' $$log | tr '\n' ' ')"; \
	  elif [ $$verdict = fail ]; then \
	    echo "units: $$run FAILED: $$(grep -m3 '^FAIL' $$log | tr '\n' ' ')"; failed=1; \
	  elif [ $$listed = 1 ]; then \
	    echo "units: $$run passes but is listed as a miss: take it off UNIT_MISSES"; failed=1; \
	  else \
	    echo "units: $$run passes"; \
	  fi; \
	done; exit $$failed
