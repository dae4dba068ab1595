# Layout picture of a DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# The grid's straps would hide the cells, so this copy drops them.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
save_image -resolution 3.0 $::env(PNG)
