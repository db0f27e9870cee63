# GDS stream-out
import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
out = os.environ["OUT_DIR"]
platform = os.environ["PLATFORM_DIR"]
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
block_gds = os.environ.get("BLOCK_GDS", "").split()
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split() + block_lefs
lefs = [os.path.abspath(path) for path in lefs]
cell_gds = os.environ["CELL_GDS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Read the DEF with the kit's layer map and every LEF named by absolute path,
# because the reader takes a relative LEF path from the DEF's folder. A block
# whose LEF is not found becomes a dummy cell, and a mirrored copy of it lands
# off its place.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell(design)
print(f"stream: read {out}/6_final.def, {layout.cells()} cells")

# Empty the cells that the LEF gave, keeping the vias, and merge the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Fill the hardened blocks from their own GDS. Their kit cells and vias are
# already in the layout and are skipped, while a block's own cell is marked as
# a ghost cell, which the reader fills whatever the conflict mode.
block_names = []
for path in block_lefs:
    with open(path) as lef:
        block_names += re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE)
for name in block_names:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"stream: block {name} is not in the layout")
    cell.ghost_cell = True
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in block_gds:
    layout.read(path, block_options)
    print(f"stream: merged block {path}")

# The SRAMs keep the kit's empty cells at every level. Drawn as their LEF
# pins in the top's stream (T7), the slice in the top's GDS no longer matched
# its own GDS, which the top's LVS requires; drawn in the slice's stream too,
# the kit's abstract put each SRAM's M4 supply bars 24 nm from its signal
# pins, and the slice's drc found 60 M4.S.2 markers there.
drawn = set()

# Copy the design's tree alone into the output
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# Fail on a cell without layout, except the SRAM abstracts that the kit ships
# without GDS content
errors = 0
for cell in final.each_cell():
    if cell.is_empty() or cell.name in drawn:
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout, as allowed")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

final.write(os.path.join(out, "6_final.gds"))
print(f"stream: wrote {out}/6_final.gds with {final.cells()} cells")
