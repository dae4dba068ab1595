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

endif
