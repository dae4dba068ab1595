# Netlist of the routed block without its physical-only cells

set views $::env(VIEWS_DIR)
set top $::env(TOP)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Fill, decap, tap, end cap and antenna diode masters by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} { incr removed }
}
write_verilog -remove_cells $physical $views/${top}_logic.v

# Count what was written, so that a cell the writer dropped or kept shows.
set file [open $views/${top}_logic.v]
set written [regexp -all -line {^\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\S*)\s+\(} [read $file]]
close $file
set expected [expr {[llength [$block getInsts]] - $removed}]
if {$written != $expected} {
  error "views_netlist: $written instances written, $expected expected"
}
puts "views_netlist: $expected instances, $removed physical-only ones left out ([lsort $physical])"
