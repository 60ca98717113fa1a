# Top-level testbench, built with Verilator into build/bench/

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vdigne_orr_tb
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
BENCH_SOURCES := model/orr_model_pkg.sv model/orr_receiver_pkg.sv tb/orr_bench_pkg.sv tb/orr_signal_source.sv tb/orr_record_sink.sv \
                 tb/orr_apb_master.sv tb/digne_orr_tb.sv
BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_RUNS := workload registers bridges resets stop_smp stop_ref stop_pay stop_apb acquisition tracking snapshot strong_beat
BENCH_SEED ?= 1
BENCH_THREADS ?= 1
BENCH_FLAGS ?=

$(BENCH_BIN): $(BENCH_SOURCES) tb/orr_tb_runs.svh tb/orr_tb_windows.svh $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --quiet-stats -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module digne_orr_tb -Itb -Irtl --Mdir $(BENCH_DIR)/obj $(BENCH_FLAGS) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-one bench-build
bench-build: $(BENCH_BIN)

# run every run; a run passes when its last line, Verilator's own lines aside, is BENCH PASS
bench: $(BENCH_BIN)
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-12s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(RUN) +seed=$(BENCH_SEED) | tee $(BENCH_DIR)/$(RUN).log | grep -v '\] record seq' ; \
	test "$$(grep -v '^- ' $(BENCH_DIR)/$(RUN).log | tail -1)" = "BENCH PASS"
