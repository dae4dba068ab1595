# Bench runs beyond the twelve that sign-off takes, on the RTL

include tools/sim.mk

BENCH_BUILD ?= $(or $(BUILD),build)/bench
BENCH_TIMEOUT = 900

# Each run is a test of the bench, with the defines that it needs.
BENCH_RUNS ?= commit_ready_a commit_ready_b commit_ready_gap_b commit_ready_held_a commit_ready_held_b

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
bench-test:
	test -n "$(TEST)"
	mkdir -p $(BENCH_BUILD)
	$(call bench_list,$(BENCH_BUILD)/bench.f)
	timeout $(BENCH_TIMEOUT) $(call sim_run,$(BENCH_BUILD)/bench.f,hazelnut_ldb_tb,$(SEED),$(foreach name,$(BENCH_DEFINES),$(call sim_define,$(name))) +test=$(TEST)) \
	  > $(BENCH_BUILD)/$(or $(BENCH_LOG),$(TEST)).log 2>&1 || { tail -n 40 $(BENCH_BUILD)/$(or $(BENCH_LOG),$(TEST)).log; exit 1; }
	grep -e '^bench:' -e '^BENCH' $(BENCH_BUILD)/$(or $(BENCH_LOG),$(TEST)).log
	grep -q '^BENCH PASS' $(BENCH_BUILD)/$(or $(BENCH_LOG),$(TEST)).log

$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	$(MAKE) --no-print-directory bench-test TEST=$(bench_test_$*) BENCH_DEFINES="$(bench_defines_$*)" BENCH_LOG=$*
