# Partitions' own GDS merged into the top's GDS in place of their LEF views
#   klayout -zz -r flow/visalia_cq/merge_gds.py -rd design=TOP.gds -rd out=OUT.gds -rd blocks="BLOCK.gds ..."

import os
import sys

import pya

layout = pya.Layout()
layout.read(design)
top = layout.top_cell()

# Each partition's cell is renamed out of the way, and its GDS read into the same layout. Cells
# that the top already holds (the kit's cells) are kept as they are, so the partition's
# instances land on them and no cell is drawn twice.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell

for path in blocks.split():
    name = os.path.splitext(os.path.basename(path))[0]
    if not layout.has_cell(name):
        print(f"merge: the top has no cell {name}")
        sys.exit(1)
    view = layout.cell(name)
    view.name = name + "_view"
    layout.read(path, options)
    if not layout.has_cell(name):
        print(f"merge: {path} has no cell {name}")
        sys.exit(1)
    block = layout.cell(name)

    placed = 0
    for inst in list(top.each_inst()):
        if inst.cell_index == view.cell_index():
            inst.cell_index = block.cell_index()
            placed += 1
    layout.delete_cell(view.cell_index())
    print(f"merge: {name} from {path}, {placed} instances")

# A partition's GDS brings its own top cell as a second top; only the design's top is kept.
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("merge: more than one top cell: " + ", ".join(tops))
    sys.exit(1)

layout.write(out)
print(f"merge: wrote {out} with top cell {top.name}")
