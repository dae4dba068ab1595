# Simulator command lines (Poppy)

ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

SIM ?= poppy
SIM_THREADS ?= 4

# kit cell and SRAM models
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Runs are zero-delay and functional, so the cells' specify blocks are off.
# The RTL has no timescale of its own and takes the testbench's.
SIM_OPTIONS = $(addprefix -v ,$(SIM_MODELS)) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS)

# $(call sim_run,FILE_LIST,TOP,SEED,MORE): compile and run in four states
sim_run = $(SIM) sim -f $(1) $(SIM_OPTIONS) --top $(2) --seed $(3) $(4)

# $(call sim_random_start,SEED,MODULE): every register below MODULE starts
# from a random 0 or 1 instead of X
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# $(call sim_define,NAME=VALUE)
sim_define = +define+$(1)

# Timed runs keep the specify blocks and annotate one corner's SDF below the
# testbench's dut, the slow corner's late values and the fast corner's early
# ones. Timing checks only report, into a table that
# tools/sim_timing_check.py reads with the run's log: a synchronizer's first
# stage is meant to see violations, and a notifier would make it unknown.
SIM_TIMED_OPTIONS = $(addprefix -v ,$(SIM_MODELS)) --timescale 1ns/1ps --threads $(SIM_THREADS) +no_notifier
sim_sdf_values_slow = max
sim_sdf_values_fast = min

# $(call sim_run_timed,FILE_LIST,TOP,SEED,SDF,CORNER,VIOLATIONS,MORE)
sim_run_timed = $(SIM) sim -f $(1) $(SIM_TIMED_OPTIONS) --top $(2) --seed $(3) \
  -sdf $(sim_sdf_values_$(5)):$(2).dut=$(4) -tchk_report $(6) $(7)

# reads a timed run's log and violation table (--help lists its options)
sim_timed_check = python3 tools/sim_timing_check.py

endif
