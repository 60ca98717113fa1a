# Murphi models of the crossing protocols, run outside CI

MODEL_DIR := build/model
MODEL_CFLAGS := -O2 -mcx16 -lpthread
MODELS := $(basename $(notdir $(wildcard model/murphi/*.m)))

.PHONY: model

# check each model, then require each deliberate fault to fail it
model:
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODELS); do \
	  echo "model: $$name"; \
	  rumur --threads 1 model/murphi/$$name.m --output $(MODEL_DIR)/$$name.c || exit 1; \
	  cc $(MODEL_DIR)/$$name.c $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name || exit 1; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  grep -E "No error found|failed|states," $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED"; exit 1; fi; \
	  for fault in tests/cases/model/$${name}_*.sed; do \
	    [ -e "$$fault" ] || continue; \
	    bad=$$(basename $$fault .sed); \
	    echo "model: deliberate fault $$bad must fail"; \
	    sed -f $$fault model/murphi/$$name.m > $(MODEL_DIR)/$$bad.m; \
	    if cmp -s model/murphi/$$name.m $(MODEL_DIR)/$$bad.m; then echo "model: $$bad changed nothing"; exit 1; fi; \
	    rumur --threads 1 $(MODEL_DIR)/$$bad.m --output $(MODEL_DIR)/$$bad.c || exit 1; \
	    cc $(MODEL_DIR)/$$bad.c $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$bad || exit 1; \
	    timeout 300 $(MODEL_DIR)/$$bad > $(MODEL_DIR)/$$bad.log 2>&1; \
	    if grep -q "failed" $(MODEL_DIR)/$$bad.log; then grep -m1 "failed" $(MODEL_DIR)/$$bad.log; \
	    else echo "model: $$bad was not caught"; exit 1; fi; \
	  done; \
	done
	@echo "model: PASS"
