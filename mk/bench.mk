# Bench runs beyond the twelve that sign-off takes, on the RTL

include tools/sim.mk

BENCH_BUILD ?= $(or $(BUILD),build)/bench
BENCH_TIMEOUT = 900

# Each run is a test of the bench, with the defines that it needs.
BENCH_RUNS ?= deskew_window_64 deskew_window_16

# link B's skew over the whole deskew window, at the largest and the smallest depth
bench_test_deskew_window_64 = deskew_window
bench_defines_deskew_window_64 =
bench_test_deskew_window_16 = deskew_window
bench_defines_deskew_window_16 = LDB_DESKEW_DEPTH=16

# line first words on every deskew pointer state, at the smallest depth and at one with 2^k below 3N
BENCH_RUNS += deskew_wrap_16 deskew_wrap_40
bench_test_deskew_wrap_16 = deskew_wrap
bench_defines_deskew_wrap_16 = LDB_DESKEW_DEPTH=16 DESKEW_POINTER_PROBE
bench_test_deskew_wrap_40 = deskew_wrap
bench_defines_deskew_wrap_40 = LDB_DESKEW_DEPTH=40 DESKEW_POINTER_PROBE

# rst_core_n in mode_b, with link B held in reset and with link B running
BENCH_RUNS += core_reset_b core_reset_b_link_b
bench_test_core_reset_b = core_reset_b
bench_defines_core_reset_b =
bench_test_core_reset_b_link_b = core_reset_b
bench_defines_core_reset_b_link_b = CORE_RESET_LINK_B=1

# lone link resets after a flag was set and cleared
BENCH_RUNS += link_reset_flags
bench_test_link_reset_flags = link_reset_flags
bench_defines_link_reset_flags =

# the same with one clk_pll copy of each error toggle reset 500 ps after the other
BENCH_RUNS += link_reset_skew
bench_test_link_reset_skew = link_reset_flags
bench_defines_link_reset_skew = LINK_RESET_SKEW=500

# the pickers with clock edges at their reset sampling point
BENCH_RUNS += picker_edge picker_sweep picker_lead picker_jitter

# Clock edges on the pickers' reset sampling point, 1/16 bit of jitter, data lanes 40/128 bit later
bench_test_picker_edge = picker_edge
bench_defines_picker_edge =

# the same at 32 clock phases 1/32 bit apart, with data lanes 40/128 bit later or earlier
bench_test_picker_sweep = picker_edge
bench_defines_picker_sweep = PICKER_RESETS=32 PICKER_PHASE_STEP=4
bench_test_picker_lead = picker_edge
bench_defines_picker_lead = PICKER_RESETS=32 PICKER_PHASE_STEP=4 PICKER_DATA_LAG=-40

# 1/8 bit of jitter at 32 phases, with the data lanes 24/128 bit later
bench_test_picker_jitter = picker_edge
bench_defines_picker_jitter = PICKER_RESETS=32 PICKER_PHASE_STEP=4 PICKER_JITTER=16 PICKER_DATA_LAG=24

# Data lane edges on the pickers' reset sampling point at 1/8 bit of jitter, and a
# wander of the data lanes towards the next edge after the data pickers' escape
BENCH_RUNS += picker_clear
bench_test_picker_clear = picker_clear
bench_defines_picker_clear =

# slow drift through losses of lock, link A later and link B earlier, then the other way round
BENCH_RUNS += lock_slip_later lock_slip_earlier
bench_test_lock_slip_later = lock_slip
bench_defines_lock_slip_later = LOCK_SLIP_DRIFT=1
bench_test_lock_slip_earlier = lock_slip
bench_defines_lock_slip_earlier = LOCK_SLIP_DRIFT=-1

# a configuration group started right after VS rises, with bursts held over the frame start
BENCH_RUNS += commit_ready_a commit_ready_b commit_ready_gap_b commit_ready_held_a commit_ready_held_b

# A configuration group started right after VS rises, with a burst held over
# the frame start from the middle of its line, or from the line's start, or
# with bursts that outlast their lines.
bench_test_commit_ready_a = commit_ready
bench_defines_commit_ready_a =
bench_test_commit_ready_b = commit_ready
bench_defines_commit_ready_b = COMMIT_READY_B=1
bench_test_commit_ready_gap_b = commit_ready
bench_defines_commit_ready_gap_b = COMMIT_READY_B=1 COMMIT_READY_GAP=10
bench_test_commit_ready_held_a = commit_ready
bench_defines_commit_ready_held_a = COMMIT_READY_FROM=0
bench_test_commit_ready_held_b = commit_ready
bench_defines_commit_ready_held_b = COMMIT_READY_B=1 COMMIT_READY_FROM=0

# $(call bench_list,FILE): the design's and the bench's files, in design.json's order
bench_list = python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(1)

.PHONY: bench-runs bench-test $(addprefix bench-,$(BENCH_RUNS))

bench-runs: $(addprefix bench-,$(BENCH_RUNS))

# One test by name: make bench-test TEST=NAME [BENCH_DEFINES="NAME=VALUE ..."]
# Each run has a file list of its own, so that runs can go side by side.
bench_name = $(or $(BENCH_LOG),$(TEST))

bench-test:
	test -n "$(TEST)"
	mkdir -p $(BENCH_BUILD)
	$(call bench_list,$(BENCH_BUILD)/$(bench_name).f)
	timeout $(BENCH_TIMEOUT) $(call sim_run,$(BENCH_BUILD)/$(bench_name).f,hazelnut_ldb_tb,$(SEED),$(foreach name,$(BENCH_DEFINES),$(call sim_define,$(name))) +test=$(TEST) +seed=$(or $(SEED),1)) \
	  > $(BENCH_BUILD)/$(bench_name).log 2>&1 || { tail -n 40 $(BENCH_BUILD)/$(bench_name).log; exit 1; }
	grep -e '^bench:' -e '^BENCH' $(BENCH_BUILD)/$(bench_name).log
	grep -q '^BENCH PASS' $(BENCH_BUILD)/$(bench_name).log

$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	$(MAKE) --no-print-directory bench-test TEST=$(bench_test_$*) BENCH_DEFINES="$(bench_defines_$*)" BENCH_LOG=$*
