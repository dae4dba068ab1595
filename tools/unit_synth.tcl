# Synthesis of one unit for the proof against an earlier release's RTL, with
# the block's register rules

set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
read_lef $::env(TECH_LEF) $::env(SC_LEF)
set_dont_use -quiet {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $::env(UNIT_TOP) {*}$::env(UNIT_FILES)
synthesize -stages $::env(UNIT_STAGES)
write_netlist $::env(UNIT_NETLIST)
