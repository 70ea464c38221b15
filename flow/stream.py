# -----------------------------------------------------------------------------
# stream.py : routed DEF and cell layouts into one GDS
# -----------------------------------------------------------------------------
# Run by KLayout with -rd routed (the DEF), gds, tech, lefs, cells and empty (a pattern of macros that have no layout).

import re
import sys

import pya

# ---------------------------------------------------------------- routed design
# The LEF paths are given whole, because the technology file counts its own from the folder of the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

# ---------------------------------------------------------------- cell layouts
library = {}
sources = []
for path in cells.split():
    source = pya.Layout()
    source.read(path)
    sources.append(source)
    for cell in source.each_cell():
        library.setdefault(cell.name, cell)

# Only the cells that the LEF files define as macros are swapped; the DEF's vias stay as read.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

replaced = 0
emptied = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    if cell.name in library:
        cell.clear()
        cell.copy_tree(library[cell.name])
        replaced += 1
    elif re.fullmatch(empty, cell.name):
        cell.clear()
        emptied.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# The library and cell headers get no dates, so that the same DEF always streams to the same bytes.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds, save)
print("stream: %d cells from their layouts, %d left empty (%s), written to %s"
      % (replaced, len(emptied), " ".join(sorted(emptied)), gds))
