# SDF of the routed layout at one corner, for timed gate-level simulation

# Only this corner's libraries are read, because with both corners loaded
# the fast SDF takes the slow delays.
set corner $::env(CORNER)
switch $corner {
  slow {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB_SLOW)
  }
  fast {
    read_liberty $::env(LIB_FAST)
    read_liberty $::env(SRAM_LIB_FAST)
  }
  default {
    puts "sdf: unknown corner $corner"
    exit 1
  }
}
read_db $::env(DB)

# port drivers and loads
# Ideal clocks would give every tree buffer the ideal edge rate, so the
# clocks are propagated. The file holds the cells' own delays, so the
# on-chip variation derates are taken off.
read_sdc constraints/$::env(TOP)_clocks.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

source $::env(RC_FILE)
source flow/cut_resistance.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The timer leaves out the reset-to-output arcs and arcs from constant
# inputs, which would hold 0 in the file. The switch's chains and the core
# hold are reset asynchronously, so those arcs are worked out as well.
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF)
write_verilog $::env(NETLIST)
puts "sdf: $corner corner of $::env(DB) in $::env(SDF), netlist in $::env(NETLIST)"
