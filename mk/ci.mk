# Landing checks, run by .ci/run as the README says

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_DIR := $(BUILD)/ci
CI_CHECKS := signoff-function flow-placed floorplan-targets equivalence signoff-early mode-switch xcheck bench-runs

.PHONY: check signoff-function flow-placed floorplan-targets equivalence signoff-early

# Every check runs even after another has failed, and the last line counts them.
check:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for target in $(CI_CHECKS); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory $$target > $(CI_DIR)/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$target"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$target"; tail -n 30 $(CI_DIR)/$$target.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# lock, design.json, the bench on the RTL, mutants and coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

flow-placed: place timing

floorplan-targets: check-floorplan

equivalence: equiv

signoff-early: early
