# Setup and hold repair at both corners in one mode

source flow/settings.tcl
source flow/checks.tcl
source flow/scan_enable_hold.tcl
set mode $::env(MODE)
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)
set stage $::env(STAGE)

source flow/libraries.tcl
read_db $out/$::env(STAGE_IN).odb

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_$mode.sdc $reports/${stage}_${mode}_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(REPAIR_TCL)]} {
  source $::env(REPAIR_TCL)
}

# An incremental start on a database without global routes left some nets
# with a routing of its own, and their estimates were far off: 0.258 pF on
# a 0.031 pF net of the mode control, which read -0.749 ns where a full
# global route reads +1.788 ns, and the repair's buffers for it cost the
# switch's clock gate 0.26 ns in every mode (release 2.1's layout trials).
if {[info exists ::env(ROUTED)]} {
  source flow/global_route_settings.tcl
  global_route -allow_congestion
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
check_constrained $reports/${stage}_${mode}_setup.log

# The first pass repairs everything in the flow's mode. Later passes, in the
# other modes and back in the first, may only add and enlarge cells, so that
# none undoes what an earlier mode needed. No pass may move clock arrivals,
# which would spend the skew and insertion delay that the trees were built to.
hold_scan_enable_network 1
if {$::env(PASS) eq "first"} {
  set_max_transition $REPAIR_MAX_SLEW [current_design]
  repair_design -slew_margin $REPAIR_SLEW_MARGIN -cap_margin $REPAIR_CAP_MARGIN
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -skip_last_gasp
} else {
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -skip_last_gasp -skip_buffer_removal -skip_size_down
}
set_dont_use $HOLD_DONT_USE
if {$mode eq "capture"} {
  hold_scan_enable_network 0
  pad_scan_enable_hold $HOLD_SLACK_MARGIN $SCAN_ENABLE_HOLD_CELL
  hold_scan_enable_network 1
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
hold_scan_enable_network 0
unset_dont_use $HOLD_DONT_USE
detailed_placement
check_placement -verbose
if {[info exists ::env(ROUTED)]} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out/$::env(STAGE_OUT).odb
write_def $out/$::env(STAGE_OUT).def
