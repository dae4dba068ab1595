# Scan flops: every flop but those of the clock hub becomes sg13g2_sdfrbp_1

# The clock switch and the activity detectors in the hub are not scanned. The
# flop is built anew under its own name, because the scan cell has more pins.
# Until the chains are stitched after placement, each flop's scan input takes
# its own output, so that no scan pin is left open or untimed.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match u_clock_hub.* $name]} continue
  set scan_flop [odb::dbInst_create $block $scan_master $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $scan_en
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
  incr swapped
}
puts "scan: $swapped flops swapped to [$scan_master getName]"
