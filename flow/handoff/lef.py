"""Abstract LEF of the routed block for chip integration, from its final DEF and merged GDS.

Pins come from the DEF. M1 to M6 and M8 are obstructed over the whole outline, M7 everywhere but
on the tracks that the chip's buses keep, and M9 everywhere but under the bump pads, where each
rail's straps are its pins and the other rail's straps stay obstructed.
"""

import ast
import re
import sys

import klayout.db as db

def_path, gds_path, bump_script, lef_path = sys.argv[1:5]
top_name = "parula_tsf"
m7_gds_layer = (70, 0)

# bump plan, as flow/top/bumps.py gives it for the IR analysis
plan = {}
for node in ast.parse(open(bump_script).read()).body:
    if isinstance(node, ast.Assign):
        for target in node.targets:
            names = [target.id] if isinstance(target, ast.Name) else [item.id for item in getattr(target, "elts", [])]
            try:
                values = ast.literal_eval(node.value)
            except ValueError:
                continue
            values = [values] if len(names) == 1 else list(values)
            plan.update(zip(names, values))
for name in ("pitch", "pad", "first"):
    if name not in plan:
        sys.exit(f"{bump_script} no longer sets {name}")

# DEF
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
if die[:2] != [0, 0]:
    sys.exit("the die does not start at the origin")
width, height = die[2], die[3]
m7_tracks = re.search(r"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
m7_start, m7_count, m7_step = (int(value) for value in m7_tracks.groups())

pins_text = text[text.index("\nPINS"):text.index("\nEND PINS")]
pins = {}
for block in re.split(r"\n\s*- ", pins_text)[1:]:
    name = block.split()[0]
    direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
    use = re.search(r"\+ USE (\w+)", block).group(1)
    origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
    if origin.group(3) != "N":
        sys.exit(f"pin {name} has orientation {origin.group(3)}")
    x0, y0 = int(origin.group(1)), int(origin.group(2))
    shapes = []
    for layer, ax, ay, bx, by in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        shapes.append((layer, x0 + int(ax), y0 + int(ay), x0 + int(bx), y0 + int(by)))
    pins[name] = (direction, use, shapes)


def microns(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


faults = []

# pin order of the integration notes (section Pin order), south to north, and the layers of each edge
west = []
for stream in (0, 1, "crossing", 2, 3):
    if stream == "crossing":
        west += ["xing_strobe"] + [f"xing_number[{bit}]" for bit in range(12)]
    else:
        west += [f"hit_valid[{stream}]"] + [f"hit_data[{bit}]" for bit in range(32 * stream, 32 * stream + 32)]
east = ["seg_valid"] + [f"seg_xing[{bit}]" for bit in range(12)] + [f"seg_data[{bit}]" for bit in range(160)]
edges = {"west": [], "east": [], "south": [], "north": []}
for name, (direction, use, shapes) in pins.items():
    if use in ("POWER", "GROUND"):
        continue
    if len(shapes) != 1:
        faults.append(f"{name} has {len(shapes)} shapes")
        continue
    layer, x0, y0, x1, y1 = shapes[0]
    side = "west" if x0 == 0 else "east" if x1 == width else "south" if y0 == 0 else "north" if y1 == height else None
    if side is None:
        faults.append(f"{name} is on no edge")
        continue
    along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
    edges[side].append((along, name, layer))
for side, expected in (("west", west), ("east", east)):
    found = [name for along, name, layer in sorted(edges[side])]
    if found != expected:
        faults.append(f"{side} pins are not in the order of the integration notes")
    layers = [layer for along, name, layer in sorted(edges[side])]
    if layers != [("M4", "M6")[index % 2] for index in range(len(layers))]:
        faults.append(f"{side} pins do not alternate M4 and M6 from the south")
south_group = ("clk", "rst_n", "scan_en", "axi_clk", "axi_rst_n")
for along, name, layer in edges["south"]:
    if not (name in south_group or name.startswith(("scan_in", "scan_out", "s_axi_"))) or layer != "M5":
        faults.append(f"{name} on the south edge in {layer}")
for along, name, layer in edges["north"]:
    faults.append(f"{name} on the north edge")
placed = sum(len(entries) for entries in edges.values())
if placed != len(pins) - 2:
    faults.append(f"{len(pins) - 2 - placed} signal pins on no edge")

# M7: one track in three kept free, the third from the west and every third after it
kept = [m7_start + m7_step * index for index in range(m7_count) if index % 3 == 2]
if kept[0] != 144 * units // 1000 or (kept[1] - kept[0]) != 192 * units // 1000:
    faults.append(f"the kept M7 tracks start at {microns(kept[0])} um with a pitch of {microns(kept[1] - kept[0])} um, "
                  "not at 0.144 + 0.192 k um as the integration notes state")
# A chip wire of the kit's M7 width on a kept track needs the kit's M7 spacing on both sides.
m7_width, m7_spacing = 32 * units // 1000, 32 * units // 1000
clear = m7_width // 2 + m7_spacing
kept_bands = db.Region()
for x in kept:
    kept_bands.insert(db.Box(x - clear, 0, x + clear, height))

# drawn M7 of the merged layout, on the kept bands
layout = db.Layout()
options = db.LoadLayoutOptions()
options.layer_map.map(db.LayerInfo(*m7_gds_layer), 0)
options.create_other_layers = False
layout.read(gds_path, options)
scale = layout.dbu * units
m7_index = layout.find_layer(*m7_gds_layer)
drawn = db.Region(layout.top_cell().begin_shapes_rec(m7_index)) if m7_index is not None else db.Region()
drawn = drawn.transformed(db.ICplxTrans(scale))
intruding = drawn & kept_bands
if not intruding.is_empty():
    box = intruding.bbox()
    faults.append(f"{intruding.count()} drawn M7 shapes lie on kept tracks, first near "
                  f"({microns(box.left)}, {microns(box.bottom)}) um")

# bump pads and the M9 straps under them
pads = {}
pad_half = int(plan["pad"] * units / 2)
# As many bumps a rail as the die holds with the whole pad on it, as flow/top/bumps.py places them
for net, origin in plan["first"].items():
    columns = int((width / units - plan["pad"] / 2 - origin) // plan["pitch"]) + 1
    rows = int((height / units - plan["pad"] / 2 - origin) // plan["pitch"]) + 1
    for column in range(columns):
        for row in range(rows):
            x = int((origin + plan["pitch"] * column) * units)
            y = int((origin + plan["pitch"] * row) * units)
            pads.setdefault(net, []).append(db.Box(x - pad_half, y - pad_half, x + pad_half, y + pad_half))
straps = {}
for net in ("VDD", "VSS"):
    if net not in pins:
        sys.exit(f"the DEF has no pin {net}")
    straps[net] = db.Region([db.Box(x0, y0, x1, y1) for layer, x0, y0, x1, y1 in pins[net][2] if layer == "M9"])
    if straps[net].is_empty():
        sys.exit(f"{net} has no M9 straps among its pins")
all_pads = db.Region([box for boxes in pads.values() for box in boxes])
# A bump feeds every strap of its rail whose centre line lies under its pad, as in the IR analysis.
power_pins = {}
for net in ("VDD", "VSS"):
    power_pins[net] = []
    for pad in pads[net]:
        fed = [strap.bbox() for strap in straps[net].each()
               if abs(strap.bbox().center().x - pad.center().x) <= pad_half]
        if not fed:
            faults.append(f"the {net} bump at ({microns(pad.center().x)}, {microns(pad.center().y)}) um covers no {net} strap")
        power_pins[net] += [db.Box(strap.left, pad.bottom, strap.right, pad.top) for strap in fed]
pin_region = db.Region([box for boxes in power_pins.values() for box in boxes])
m9_obstruction = ((db.Region(db.Box(0, 0, width, height)) - all_pads) + ((straps["VDD"] + straps["VSS"]) & all_pads)) - pin_region

if faults:
    sys.exit("\n".join(faults))


def rectangles(region):
    """Boxes that tile a Manhattan region."""
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if db.Polygon(box).area() != piece.area():
                sys.exit("a shape of the abstract is not Manhattan")
            boxes.append(box)
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


def rect(box):
    return f"        RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;"


lines = [
    f"# Abstract of {top_name} for chip integration, written by flow/handoff/lef.py from its final DEF",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {units} ;",
    "END UNITS",
    "",
    f"MACRO {top_name}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {top_name} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {microns(width)} BY {microns(height)} ;",
    "  SYMMETRY X Y ;",
]
for name in sorted(pins, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
    direction, use, shapes = pins[name]
    if use in ("POWER", "GROUND"):
        boxes = power_pins[name]
        layer = "M9"
    else:
        use = "CLOCK" if name in ("clk", "axi_clk") else use
        layer, x0, y0, x1, y1 = shapes[0]
        boxes = [db.Box(x0, y0, x1, y1)]
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
    lines += ["    PORT", f"      LAYER {layer} ;"]
    lines += [rect(box) for box in boxes]
    lines += ["    END", f"  END {name}"]

full = db.Region(db.Box(0, 0, width, height))
obstructions = [(layer, full) for layer in ("M1", "M2", "M3", "M4", "M5", "M6")]
obstructions.append(("M7", full - kept_bands))
obstructions.append(("M8", full))
obstructions.append(("M9", m9_obstruction))
lines.append("  OBS")
for layer, region in obstructions:
    lines.append(f"    LAYER {layer} ;")
    lines += [rect(box)[2:] for box in rectangles(region)]
lines += ["  END", f"END {top_name}", "", "END LIBRARY"]
open(lef_path, "w").write("\n".join(lines) + "\n")

print(f"{lef_path}: {microns(width)} x {microns(height)} um, {len(pins) - 2} signal pins")
for side, entries in edges.items():
    print(f"  {side}: {len(entries)} pins on {'/'.join(sorted({layer for along, name, layer in entries}))}")
print(f"  M7: {len(kept)} of {m7_count} tracks kept free, {drawn.count()} drawn M7 shapes clear of them")
for net in ("VDD", "VSS"):
    print(f"  {net}: {len(power_pins[net])} M9 pin shapes under {len(pads[net])} bump pads")
