# Continuous integration: the README's test command

CI_DIR := build/ci
CI_STEPS := signoff-function place equivalence early check-floorplan check-floorplan-selftest

.PHONY: ci signoff-function

# sign-off's function checks, in their own report folder
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

# run every step, report each, and fail if one failed
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; tail -3 $(CI_DIR)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; tail -30 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
