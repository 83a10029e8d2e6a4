# GDS merge of a routed DEF
#
# Run as: klayout -zz -r flow/gds.py -rd def=IN.def -rd top=NAME -rd out=OUT.gds
#   -rd tech=PLATFORM.lyt -rd lefs=TECH.lef,CELLS.lef,... -rd cells=CELLS.gds,... -rd black_boxes=REGEXP
#   [-rd blocks=BLOCK.gds,...]

import re
import sys

import pya

# Read the DEF with the platform's layer map
# The LEF paths in the technology file count from the DEF's folder, so every LEF is named here in full.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(getattr(sys.modules[__name__], "def"), options)
print(f"gds: read {getattr(sys.modules[__name__], 'def')}, {layout.cells()} cells")

# Empty the library cells
# The DEF reader draws each cell from its LEF. Those drawings are dropped here and the kit's layouts read in
# their place, while vias and fill that the reader made keep their geometry.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split(","):
    layout.read(path)
    print(f"gds: read {path}")

# Read the hardened blocks
# A block's GDS holds its own copies of the kit's cells and the vias of its own routing. Its cells replace
# those of the same name, so the block's empty outline from its LEF takes the routed layout.
blocks = globals().get("blocks", "")
if blocks:
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in blocks.split(","):
        layout.read(path, block_options)
        print(f"gds: read block {path}")

# Keep the design's own tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Check every cell has a layout
# A macro without a layout in the kit stays an empty cell under its own name, as a black box.
allowed = re.compile(black_boxes) if black_boxes else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} kept as a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed")
        errors += 1

merged.write(out)
print(f"gds: wrote {out}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
