"""GDS of the assembled block: the top's DEF with the kit's cell layouts, and the partitions' own GDS."""

import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
partition_lefs = os.environ["PARTITION_LEFS"].split()
partition_gds = os.environ["PARTITION_GDS"].split()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "parula_tsf"
partitions = ("tsf_slice", "tsf_aligner")

for path in [def_path] + partition_lefs + partition_gds:
    if not os.path.isfile(path):
        sys.exit(f"missing input: {path}")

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
)] + [os.path.abspath(path) for path in partition_lefs]
lefdef.read_lef_with_def = False

# top level: cells take their drawn layout, partitions stay empty until their GDS comes in
cell_layouts = []
for vt in ("R", "L", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(library)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

top = db.Layout()
top.read(def_path, options)
top_cell = top.top_cell()
if top_cell.name != top_name:
    sys.exit(f"{def_path} has top cell {top_cell.name}, not {top_name}")
library_cells = {cell.name for library in cell_layouts for cell in library.each_cell()}
missing = []
for cell_index in top_cell.each_child_cell():
    cell = top.cell(cell_index)
    if cell.name in partitions:
        cell.clear()
    elif cell.name in library_cells:
        if cell.is_empty():
            missing.append(cell.name)
    else:
        # Vias and other cells of the top's own get its prefix, so that none takes the
        # place of a cell of the same name inside a partition.
        cell.name = f"{top_name}_{cell.name}"
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing))}")
top_only = gds_path + ".top.gds"
top.write(top_only)


def same_drawing(layout_a, cell_a, layout_b, cell_b):
    """Whether two cells hold the same shapes on every layer, their children included."""
    layers = {(info.layer, info.datatype) for layout in (layout_a, layout_b)
              for info in (layout.get_info(index) for index in layout.layer_indexes())}
    for layer, datatype in layers:
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        region_a = db.Region(cell_a.begin_shapes_rec(index_a)) if index_a is not None else db.Region()
        region_b = db.Region(cell_b.begin_shapes_rec(index_b)) if index_b is not None else db.Region()
        if not (region_a ^ region_b).is_empty():
            return False
    return True


# assembly
# The partitions come first, so their cells are the ones kept. The top then comes in with
# every cell that already stands skipped: the kit's cells are the same in all three files, and
# the empty partitions of the top give way to the drawn ones. A cell of a later partition that
# has the name of an earlier one's but another drawing (a via of the same name) takes its
# partition's name in front, so that each partition keeps its own.
merged = db.Layout()
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in partition_gds:
    partition = db.Layout()
    partition.read(path)
    partition_top = partition.top_cell().name
    renamed = []
    for cell in list(partition.each_cell()):
        standing = merged.cell(cell.name)
        if cell.name == partition_top or standing is None:
            continue
        if not same_drawing(merged, standing, partition, cell):
            renamed.append(cell.name)
            partition.rename_cell(cell.cell_index(), f"{partition_top}_{cell.name}")
    if renamed:
        print(f"{path}: renamed {' '.join(renamed)}, drawn otherwise in an earlier partition")
    copy = gds_path + f".{partition_top}.gds"
    partition.write(copy)
    merged.read(copy, skip)
    os.remove(copy)
merged.read(top_only, skip)
os.remove(top_only)

tops = [cell.name for cell in merged.top_cells()]
if tops != [top_name]:
    sys.exit(f"the merged layout has top cells {tops}, not {top_name} alone")
for name in partitions:
    cell = merged.cell(name)
    if cell is None or cell.is_empty():
        sys.exit(f"partition {name} has no layout in {' '.join(partition_gds)}")
merged.write(gds_path)

merged_top = merged.top_cell()
print(f"{gds_path}: top {merged_top.name}, {merged.cells()} cells, "
      f"{merged_top.child_instances()} instances in the top")
for name in partitions:
    bbox = merged.cell(name).dbbox()
    print(f"  {name}: {bbox.width():.3f} x {bbox.height():.3f} um")
