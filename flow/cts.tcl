# Clock trees from the hub roots, built in shift mode

source flow/settings.tcl
source flow/checks.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

source flow/libraries.tcl
read_db $out/2_place.odb

# In shift mode clk_tst reaches every root through the hub's test muxes, so the
# four trees are built as branches of one clock and balanced to one latency
# from the hub. The direct clk_la tree and the core tree then also agree in
# mode_b, where both are clk_la behind matched hub cells. The pin clocks keep
# their own small trees for the hub flops.
read_constraints constraints/$::env(TOP)_shift.sdc $reports/3_cts_sdc.log
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Each falling-edge register gets its own copy of the synthesized clock
# inverter. A shared inverter starts a subtree of its own behind one leaf of
# the rising tree, which spanned the die and ran 0.6 ns later than the rest.
repair_clock_inverters
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  {*}[expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]

# A clock with only a few hub flops can be left without a tree, which sign-off
# does not accept. Give each such net a buffer of its own.
set block [ord::get_db_block]
foreach port $CLOCK_PORTS {
  set net [$block findNet $port]
  set loads [lmap iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $loads] > 1} {
    insert_buffer -net $port -buffer_cell $CTS_ROOT_BUFFER -buffer_name clkbuf_port -net_name clk_port
    puts "cts: $port had no tree, buffered its [llength $loads] loads"
  }
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

write_db $out/3_1_cts.odb
