# GDS of the routed block: the DEF through the platform's layer map, with
# every cell an instance of its layout in the kit's GDS

import re
import sys
from pathlib import Path

import pya

platform = Path(platform)
allowed_empty = re.compile(allow_empty)

# DEF and LEF
# Every cell comes in as a ghost cell without its LEF shapes, so the kit's
# GDS fills it and each cell is streamed once, placed as an instance. The
# register files have no layout and stay empty. Their LEF pins, drawn in,
# broke the deck's M4 width and spacing rules at every pin.
technology = pya.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [str(path) for path in lef_files.split()]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
for path in gds_files.split():
    layout.read(path)

# Keep only what the block instantiates.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not allowed_empty.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    print(f"gds: cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# No write time in the library and structure headers, so the same layout
# gives the same file and a release's GDS can be checked by its SHA-256.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: wrote {out_file}, top cell {top.name}, {len(top.called_cells())} cells")
