# GDS merge of a routed block
#
# Run by KLayout: klayout -zz -r merge_gds.py -rd def_file=DEF -rd gds_file=OUT
#   -rd lef_files="A.lef B.lef" -rd cell_files="A.gds B.gds" -rd map_file=MAP

import sys

import pya


def fail(message):
    print(f"merge gds: {message}", file=sys.stderr)
    sys.exit(1)


# Read the DEF with the cells' own layouts
#
# The LEF files are given by full path, so that no via or cell is lost to a path that counts from
# the DEF's folder. Each LEF macro is replaced by the cell of its FOREIGN name from the GDS files,
# never drawn from its abstract.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files.split()
lefdef.macro_layout_files = cell_files.split()
lefdef.macro_resolution_mode = 2
lefdef.map_file = map_file
options.lefdef_config = lefdef

print(f"merge gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# Check that every cell placed in the block came with its layout
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# Write the merged layout
layout.write(gds_file)
print(f"merge gds: wrote {gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} cells placed in it")
