import os
import sys

import pya

# inputs arrive as klayout -rd name=value
design = globals()["design"]
def_path = globals()["def_file"]
out_path = globals()["out"]
# the reader takes relative LEF paths from the DEF's folder
map_path = os.path.abspath(globals()["layer_map"])
lef_paths = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_paths = globals()["gds"].split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_path
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream_gds: no cell {design} in {def_path}")

# the cells' abstracts give way to their drawn layouts; vias stay as built
abstract = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstract.add(cell.name)
for path in gds_paths:
    layout.read(path)

used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
empty = sorted(name for name in used & abstract if layout.cell(name).is_empty())
if empty:
    sys.exit(f"stream_gds: no layout for {', '.join(empty[:10])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_path, save)
print(f"stream_gds: {design} with {len(used)} cells to {out_path}")
