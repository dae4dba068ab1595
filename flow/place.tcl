# Placement: timing-driven global placement, design repair and legalization

source flow/settings.tcl
source flow/checks.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $out/1_floorplan.odb
read_constraints $::env(FLOW_SDC) $reports/2_place_sdc.log
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)]} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}

# The placer's own repairs would buffer scan_en, which is left unbuffered
# for its own stage after the clock trees.
source flow/scan_enable_hold.tcl
hold_scan_enable_network 1
global_placement -timing_driven -density $PLACE_DENSITY -pad_left 1 -pad_right 1
hold_scan_enable_network 0
source flow/scan_stitch.tcl

# port buffers
# Every port that switches gets a buffer of its own. buffer_ports skips the
# inputs that the constraints hold by case analysis, so those get one here,
# kept from later repairs, which would take a buffer on a constant net out.
buffer_ports -inputs -buffer_cell $INPUT_PORT_BUFFER
buffer_ports -outputs -buffer_cell $PORT_BUFFER
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $CLOCK_PORTS || [$bterm getSigType] in {POWER GROUND}} continue
  set loads [lmap iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $loads]} {
    set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $PORT_BUFFER \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
  }
}

# spare cells
source flow/spares.tcl

# tie cells
source flow/tie_groups.tcl

# slew, load and fanout repair
estimate_parasitics -placement
set_max_transition $REPAIR_MAX_SLEW [current_design]
hold_scan_enable_network 1
repair_design -slew_margin $REPAIR_SLEW_MARGIN -cap_margin $REPAIR_CAP_MARGIN
hold_scan_enable_network 0
detailed_placement
check_placement -verbose

# checks
check_constrained $reports/2_place_setup.log
check_macros
check_supplies

report_design_area
report_worst_slack -max
report_tns

write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog $out/2_place.v

# equivalence copy
# The scan outputs carry no function of the RTL, so the netlist for the
# equivalence check leaves them out, as its reference does.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $out/2_place_equiv.v
