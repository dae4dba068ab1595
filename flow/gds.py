# GDS of the routed block: the DEF's wires and vias, with the kit's cell layouts

import sys

import klayout.db as db

# def_file, out, lefs, gds and layer_map come from klayout -rd
lef_files = lefs.split()
gds_files = gds.split()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = layer_map
# Every macro takes its layout from the kit's GDS, never from its LEF view.
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A placed cell without shapes means its layout was not found in the kit's files.
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).bbox().empty()]
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")
    sys.exit(1)

layout.write(out)
print(f"gds: {top.name} with {layout.cells()} cells written to {out}")
