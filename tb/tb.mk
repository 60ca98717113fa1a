# Top-level testbench, built with Verilator into build/bench/

BENCH_DIR := build/bench
BENCH_BIN = $(BENCH_DIR)/obj/Vdigne_orr_tb
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
BENCH_MODEL_SOURCES := model/orr_model_pkg.sv model/orr_receiver_pkg.sv
BENCH_TB_SOURCES := tb/orr_bench_pkg.sv tb/orr_signal_source.sv tb/orr_record_sink.sv tb/orr_apb_master.sv tb/digne_orr_tb.sv
BENCH_SOURCES := $(BENCH_MODEL_SOURCES) $(BENCH_TB_SOURCES)
BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_RUNS := workload registers bridges resets stop_smp stop_ref stop_pay stop_apb acquisition tracking snapshot strong_beat
BENCH_SEED ?= 1
BENCH_THREADS ?= 1
BENCH_FLAGS ?=
MODEL_BREAKS ?= $(wildcard tests/cases/model_breaks/*.sed)

# verilate and build one bench: $(call bench_build,OBJ_DIR,MODEL_FILES)
bench_build = verilator --binary --timing --quiet-stats -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module digne_orr_tb -Itb -Irtl --Mdir $(1) $(BENCH_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(2) $(BENCH_TB_SOURCES)

$(BENCH_BIN): $(BENCH_SOURCES) tb/orr_tb_runs.svh tb/orr_tb_windows.svh tb/orr_tb_corners.svh $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	@start=$$(date +%s); \
	$(call bench_build,$(BENCH_DIR)/obj,$(BENCH_MODEL_SOURCES)) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log; exit 1; }; \
	echo "bench: built in $$(( $$(date +%s) - start )) s"

.PHONY: bench bench-one bench-build bench-model-breaks
bench-build: $(BENCH_BIN)

# run every run; a run passes when its last line, Verilator's own lines aside, is BENCH PASS
bench: $(BENCH_BIN)
	@failed=0; total=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(BENCH_DIR)/$$run.log); \
	  total=$$(echo "$$total + $$end - $$start" | bc); \
	  printf '%-20s %6.2f s %9s cycles  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$cycles" "$$verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	printf '%-20s %6.2f s\n' total $$total; exit $$failed

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(RUN) +seed=$(BENCH_SEED) | tee $(BENCH_DIR)/$(RUN).log | grep -v '\] record seq' ; \
	test "$$(grep -v '^- ' $(BENCH_DIR)/$(RUN).log | tail -1)" = "BENCH PASS"

# Each deliberate fault in tests/cases/model_breaks is applied to a copy of the model, the bench is built on that copy,
# and the run that its "# run:" line names must then fail. The named runs must first pass on the model as it is.
bench-model-breaks: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/model_breaks; failed=0; \
	runs=$$(sed -n 's/^# run: //p' $(MODEL_BREAKS) | sort -u); \
	for run in $$runs; do \
	  $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) > $(BENCH_DIR)/model_breaks/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/model_breaks/$$run.log | tail -1); \
	  echo "model breaks: $$run on the model as it is: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	for fault in $(MODEL_BREAKS); do \
	  name=$$(basename $$fault .sed); \
	  dir=$(BENCH_DIR)/model_breaks/$$name; \
	  run=$$(sed -n 's/^# run: //p' $$fault); \
	  if [ -z "$$run" ]; then echo "model breaks: $$name FAIL, it names no run"; failed=1; continue; fi; \
	  mkdir -p $$dir/model; \
	  changed=0; \
	  for source in $(BENCH_MODEL_SOURCES); do \
	    sed -f $$fault $$source > $$dir/$$source || exit 1; \
	    cmp -s $$source $$dir/$$source || changed=1; \
	  done; \
	  if [ $$changed -eq 0 ]; then echo "model breaks: $$name FAIL, it changes nothing"; failed=1; continue; fi; \
	  if ! $(call bench_build,$$dir/obj,$(addprefix $$dir/,$(BENCH_MODEL_SOURCES))) > $$dir/build.log 2>&1; then \
	    echo "model breaks: $$name FAIL, the bench did not build"; failed=1; continue; \
	  fi; \
	  $$dir/obj/Vdigne_orr_tb +test=$$run +seed=$(BENCH_SEED) > $$dir/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $$dir/$$run.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "model breaks: $$name FAIL, not caught: $$run passes"; failed=1; \
	  else \
	    echo "model breaks: $$name caught by $$run: $$(grep -m1 'MISMATCH' $$dir/$$run.log | cut -c1-160)"; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "model breaks: PASS"; else echo "model breaks: FAIL"; fi; \
	exit $$failed
