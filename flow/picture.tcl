# Layout picture of a DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# The grid's straps would hide the cells, so this copy drops them.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}

# spare cells in magenta
# Highlights exist only in the viewer, so the picture is taken inside it. The
# viewer runs without a screen and closes when the script ends.
gui::show {
  select -type Inst -name spare_* -highlight 3
  gui::clear_selections
  save_image -resolution 3.0 $::env(PNG)
} false
