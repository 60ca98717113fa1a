# Murphi models of the crossing protocols, run outside CI

MODEL_DIR := build/model
MODEL_CFLAGS := -O2 -mcx16 -lpthread
MODEL_FAULTS := $(wildcard tests/cases/model/*.sed)

.PHONY: model

model:
	@mkdir -p $(MODEL_DIR)
	@echo "model: record_fifo"
	rumur model/murphi/record_fifo.m --output $(MODEL_DIR)/record_fifo.c
	cc $(MODEL_DIR)/record_fifo.c $(MODEL_CFLAGS) -o $(MODEL_DIR)/record_fifo
	timeout 300 $(MODEL_DIR)/record_fifo > $(MODEL_DIR)/record_fifo.log 2>&1; \
	  status=$$?; grep -E "No error found|failed|states," $(MODEL_DIR)/record_fifo.log; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/record_fifo.log
	@for fault in $(MODEL_FAULTS); do \
	  name=$$(basename $$fault .sed); \
	  echo "model: deliberate fault $$name must fail"; \
	  sed -f $$fault model/murphi/record_fifo.m > $(MODEL_DIR)/$$name.m; \
	  if cmp -s model/murphi/record_fifo.m $(MODEL_DIR)/$$name.m; then echo "model: $$name changed nothing"; exit 1; fi; \
	  rumur $(MODEL_DIR)/$$name.m --output $(MODEL_DIR)/$$name.c || exit 1; \
	  cc $(MODEL_DIR)/$$name.c $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name || exit 1; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  if grep -q "failed" $(MODEL_DIR)/$$name.log; then grep -m1 "failed" $(MODEL_DIR)/$$name.log; \
	  else echo "model: $$name was not caught"; exit 1; fi; \
	done
	@echo "model: PASS"
