"""GDS of a routed partition: its DEF with the kit's cell layouts, by the flow's layer map."""

import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer map and reader settings of the kit's KLayout technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given in full, because the technology's own count from the DEF's folder
# and a stream made from elsewhere would lose its vias.
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
)]
lefdef.read_lef_with_def = False

# Cells take their drawn layout; a cell with none stays an empty cell
cell_layouts = []
for vt in ("R", "L", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(library)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# The memories have no layout in the kit and stand as black boxes. Every other
# cell must have its drawing.
black_boxes = ("fakeram", "fakeregfile")
missing = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not cell.name.startswith(black_boxes):
        missing.append(cell.name)
    if cell.name.startswith(black_boxes):
        cell.clear()
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing))}")

layout.write(gds_path)
print(f"{gds_path}: top {top.name}, {len(list(top.each_child_cell()))} cells, "
      f"{top.child_instances()} instances")
