# -----------------------------------------------------------------------------
# merge_gds.py : routed top with its partitions' layouts
# -----------------------------------------------------------------------------
# Run by KLayout with -rd routed (the top's DEF), gds (the output), tech, lefs, cells (the platform's cell layouts),
# blocks (the partitions' own GDS files) and empty (a pattern of macros that have no layout).

import re
import sys

import pya

# ---------------------------------------------------------------- routed top
# The LEF paths are given whole, because the technology file counts its own from the folder of the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

# ---------------------------------------------------------------- partition layouts
# A partition's GDS holds its own cells, the platform's cells and the vias of its routes. Cells that are not macros
# and that both layouts hold must be the same, or the partition would draw the top's vias anew.
def shape_count(cell):
    return sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())

faults = []
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    for cell in block.each_cell():
        if cell.name in macros or not layout.has_cell(cell.name):
            continue
        mine = layout.cell(cell.name)
        if mine.bbox() != cell.bbox() or shape_count(mine) != shape_count(cell):
            faults.append("%s (%s)" % (cell.name, path))
if faults:
    print("merge: cells drawn differently by the top and a partition: " + " ".join(sorted(faults)))
    sys.exit(1)

# Each file's cells take the place of the top's abstracts of the same name: the partitions first, then the platform's
# cells, which the partitions carry too.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split() + cells.split():
    layout.read(path, merge)

# ---------------------------------------------------------------- checks
emptied = []
missing = []
for cell in layout.each_cell():
    if cell.name not in macros:
        continue
    if re.fullmatch(empty, cell.name):
        cell.clear()
        emptied.append(cell.name)
    elif cell.is_empty():
        missing.append(cell.name)

if missing:
    print("merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)
# The platform's files bring every cell of the library; those that nothing places are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The library and cell headers get no dates, so that the same DEF always streams to the same bytes.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds, save)
print("merge: %s with %d partition layouts, %d macros left empty (%s), written to %s"
      % (top.name, len(blocks.split()), len(emptied), " ".join(sorted(emptied)), gds))
