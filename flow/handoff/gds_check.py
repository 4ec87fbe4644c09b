"""Check that the block's merged GDS holds each partition as drawn in the partition's own GDS."""

import re
import sys

import klayout.db as db

gds_path, def_path, partition_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
top_name = "parula_tsf"
placements = {"tsf_slice": 4, "tsf_aligner": 1}


def shape_counts(layout, cell):
    """Shapes of a cell and everything below it, by GDS layer and datatype."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    return counts


merged = db.Layout()
merged.read(gds_path)
faults = []
tops = [cell.name for cell in merged.top_cells()]
if tops != [top_name]:
    sys.exit(f"{gds_path} has top cells {tops}, not {top_name} alone")
top = merged.top_cell()

# outline against the DEF's die
text = open(def_path, errors="replace").read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
box = top.dbbox()
if box.left < die[0] - 1e-6 or box.bottom < die[1] - 1e-6 or box.right > die[2] + 1e-6 or box.top > die[3] + 1e-6:
    faults.append(f"the layout reaches ({box.left}, {box.bottom}) to ({box.right}, {box.top}) um, outside the die")

# placements of each partition in the top
found = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in placements:
        found[name] = found.get(name, 0) + 1
for name, count in placements.items():
    if found.get(name, 0) != count:
        faults.append(f"{name} is placed {found.get(name, 0)} times, not {count}")

# each partition's drawing against its own GDS
for path in partition_paths:
    own = db.Layout()
    own.read(path)
    name = own.top_cell().name
    cell = merged.cell(name)
    if cell is None:
        faults.append(f"{name} of {path} is missing")
        continue
    expected = shape_counts(own, own.top_cell())
    actual = shape_counts(merged, cell)
    if not expected:
        faults.append(f"{path} holds no shapes")
    elif actual != expected:
        layers = sorted(set(expected) | set(actual))
        differing = [f"{layer}/{datatype}: {actual.get((layer, datatype), 0)} for {expected.get((layer, datatype), 0)}"
                     for layer, datatype in layers if actual.get((layer, datatype)) != expected.get((layer, datatype))]
        faults.append(f"{name} differs from {path} in {', '.join(differing[:6])}")
    else:
        print(f"{name}: {sum(actual.values())} shapes on {len(actual)} layers, as in {path}")

if faults:
    sys.exit("\n".join(faults))
print(f"{gds_path}: top {top_name}, {box.width():.3f} x {box.height():.3f} um, "
      + ", ".join(f"{name} placed {count} time{'s' if count > 1 else ''}" for name, count in placements.items()))
