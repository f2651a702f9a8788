# GDS merge of the top with its hardened blocks
#
# Run by KLayout: klayout -zz -r merge_gds.py -rd def_file=DEF -rd gds_file=OUT
#   -rd lef_files="A.lef B.lef" -rd cell_files="A.gds B.gds" -rd block_files="P.gds"
#   -rd map_file=MAP

import sys

import pya


def fail(message):
    print(f"merge gds: {message}", file=sys.stderr)
    sys.exit(1)


def layer_regions(layout, cell):
    """Give the flat shapes of a cell, layer by layer."""
    regions = {}
    for index in layout.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            regions[str(layout.get_info(index))] = region
    return regions


def same_layout(layout, first, second):
    """Tell whether two cells of a layout draw the same shapes."""
    one = layer_regions(layout, first)
    other = layer_regions(layout, second)
    if one.keys() != other.keys():
        return False
    return all((one[name] ^ other[name]).is_empty() for name in one)


# Read the DEF with the cells' own layouts
#
# The LEF files are given by full path, so that no via or cell is lost to a path that counts from
# the DEF's folder. Each cell and SRAM is replaced by the cell of its FOREIGN name from its GDS.
# The hardened blocks stay empty here, and are read afterwards.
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

def repoint(layout, old, new):
    """Have every instance of one cell take another."""
    for parent_index in list(old.each_parent_cell()):
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index == old.cell_index():
                instance.cell_index = new.cell_index()


# Read each hardened block from its own GDS
#
# The kit's two SRAMs share 30 cell names whose layouts differ, and a block brings vias of its
# own, so a cell of the block whose name is already taken is read under a new one. Cells that
# turn out to draw the same shapes as their namesake, such as the standard cells, are joined with
# it again, and the block's instances in the top take the block's cell.
for block_file in block_files.split():
    block = pya.Layout()
    block.read(block_file)
    if len(block.top_cells()) != 1:
        fail(f"{block_file} holds {len(block.top_cells())} top cells, where one block is expected")
    name = block.top_cell().name
    if layout.cell(name) is None:
        fail(f"the DEF places no {name}")

    # An empty cell of the same name, as the DEF leaves the block, takes the block's layout as it is
    before = {cell.cell_index() for cell in layout.each_cell()}
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
    layout.read(block_file, block_options)
    added = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in before]
    new_tops = [index for index in added if layout.cell(index).parent_cells() == 0]
    block_top = layout.cell(new_tops[0]) if new_tops else layout.cell(name)
    if block_top.is_empty() and not block_top.child_instances():
        fail(f"{name} has no layout after reading {block_file}")

    joined = 0
    for index in sorted(added, key=lambda index: layout.cell(index).hierarchy_levels()):
        cell = layout.cell(index)
        if index == block_top.cell_index() or "$" not in cell.name:
            continue
        original = layout.cell(cell.name.split("$")[0])
        if original is not None and original.cell_index() in before and same_layout(layout, cell, original):
            repoint(layout, cell, original)
            cell.prune_cell()
            joined += 1

    abstract = layout.cell(name)
    if abstract.cell_index() != block_top.cell_index():
        if not abstract.is_empty() or abstract.child_instances():
            fail(f"the top already holds a layout for {name}")
        repoint(layout, abstract, block_top)
        abstract.delete()
        block_top.name = name
    print(f"merge gds: read {name} from {block_file}, {joined} cells of the same name joined")

# Check that every cell placed in the block came with its layout
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# Write the merged layout
layout.write(gds_file)
print(f"merge gds: wrote {gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} cells placed in it")
