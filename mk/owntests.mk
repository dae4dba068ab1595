# Mode-switch and unknown-output tests

include tools/sim.mk

OWNTESTS_BUILD ?= build/owntests
OWNTESTS_TIMEOUT = 600
SEED ?= 1

# A netlist run gives its own file list and MODE_SWITCH_DEFINES=LDB_NETLIST.
MODE_SWITCH_LIST ?= tests/mode_switch/mode_switch.f
MODE_SWITCH_DEFINES ?=
MODE_SWITCH_LOG = $(OWNTESTS_BUILD)/mode_switch.log

XCHECK_LIST ?= tests/xcheck/xcheck.f

.PHONY: mode-switch xcheck

mode-switch:
	mkdir -p $(OWNTESTS_BUILD)
	timeout $(OWNTESTS_TIMEOUT) $(call sim_run,$(MODE_SWITCH_LIST),ldb_mode_switch_tb,$(SEED),$(foreach name,$(MODE_SWITCH_DEFINES),$(call sim_define,$(name)))) \
	  > $(MODE_SWITCH_LOG) 2>&1 || { tail -n 40 $(MODE_SWITCH_LOG); exit 1; }
	grep -e '^mode_switch' -e '^cases:' $(MODE_SWITCH_LOG)
	grep -q '^mode_switch PASSED' $(MODE_SWITCH_LOG)

# A run from a random start state cannot show X, so it checks the values
# that the reset gives instead.
XCHECK_RUNS = xcheck-mode-a xcheck-mode-b xcheck-random-a xcheck-random-b
xcheck_words_mode-a =
xcheck_words_mode-b = +mode_b
xcheck_words_random-a = +random_start $(call sim_random_start,$(SEED),hazelnut_ldb)
xcheck_words_random-b = +mode_b +random_start $(call sim_random_start,$(SEED),hazelnut_ldb)

.PHONY: $(XCHECK_RUNS)

xcheck: $(XCHECK_RUNS)

$(XCHECK_RUNS): xcheck-%:
	mkdir -p $(OWNTESTS_BUILD)
	timeout $(OWNTESTS_TIMEOUT) $(call sim_run,$(XCHECK_LIST),ldb_xcheck_tb,$(SEED),$(xcheck_words_$*)) \
	  > $(OWNTESTS_BUILD)/$@.log 2>&1 || { tail -n 40 $(OWNTESTS_BUILD)/$@.log; exit 1; }
	grep -e '^xcheck' -e '^outputs:' $(OWNTESTS_BUILD)/$@.log
	grep -q '^xcheck PASSED' $(OWNTESTS_BUILD)/$@.log
