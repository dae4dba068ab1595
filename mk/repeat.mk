# Repeat build: a second layout from an empty build folder on a quarter of
# the machine's cores, at the same thread count, compared with this build

REPEAT_BUILD ?= $(BUILD)_repeat
REPEAT_CORES ?= $(shell echo $$(( ($$(nproc) + 3) / 4 )))

.PHONY: repeat-build repeat-compare
repeat-build:
	@test ! -e $(REPEAT_BUILD) || { echo "repeat-build: $(REPEAT_BUILD) is not empty"; exit 1; }
	mkdir -p $(REPEAT_BUILD)
	@echo "repeat-build: cores 0-$$(($(REPEAT_CORES) - 1)) of $$(nproc), $(THREADS) threads"
	start=$$(date +%s); taskset -c 0-$$(($(REPEAT_CORES) - 1)) $(MAKE) --no-print-directory BUILD=$(REPEAT_BUILD) final \
	  > $(REPEAT_BUILD)/make.log 2>&1 || { tail -20 $(REPEAT_BUILD)/make.log; exit 1; }; \
	  echo "repeat-build: $$(( $$(date +%s) - start )) s" | tee $(REPEAT_BUILD)/time.txt

repeat-compare:
	python3 scripts/compare_builds.py $(BUILD) $(REPEAT_BUILD)
