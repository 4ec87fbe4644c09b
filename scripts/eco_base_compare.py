"""Check that a layout differs from its base only in metal and vias, as a metal-only ECO must."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db


class Unreadable(Exception):
    pass


# DEF components
def read_components(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise Unreadable(f"{path}: cannot read the component '{' '.join(tokens)[:80]}'")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                if len(tokens) < index + 6 or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise Unreadable(f"{path}: cannot read the location of {name}")
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            elif token == "UNPLACED" and tokens[index - 1] == "+":
                place = ("UNPLACED",)
        if place is None:
            raise Unreadable(f"{path}: component {name} has no placement")
        if name in components:
            raise Unreadable(f"{path}: component {name} appears twice")
        components[name] = (master,) + place
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)}, {len(components)} read")
    return int(units.group(1)), " ".join(die.group(1).split()), components


def compare_components(before_path, after_path):
    before_units, before_die, before = read_components(before_path)
    after_units, after_die, after = read_components(after_path)
    failures = []
    if (before_units, before_die) != (after_units, after_die):
        failures.append(f"die or units differ: {before_units} {before_die} against {after_units} {after_die}")
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    if removed:
        failures.append(f"{len(removed)} instances removed, first {removed[0]}")
    if added:
        failures.append(f"{len(added)} instances added, first {added[0]}")
    for name in changed[:5]:
        failures.append(f"{name}: {' '.join(map(str, before[name]))} became {' '.join(map(str, after[name]))}")
    if len(changed) > 5:
        failures.append(f"{len(changed)} instances changed master, place or orientation in all")
    return len(before), failures


# Layer classes from the kit's layer map
ROUTING_NAME = re.compile(r"^[MV][0-9]+$")


def routing_layers(technology_path):
    if not os.path.isfile(technology_path):
        raise Unreadable(f"missing layer map: {technology_path}")
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    text = lefdef.layer_map.to_string()
    names = {}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not match:
            raise Unreadable(f"{technology_path}: cannot read the layer map line '{line}'")
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    routing = {key for key, name in names.items() if ROUTING_NAME.match(name.split(".")[0])}
    if not routing:
        raise Unreadable(f"{technology_path}: the layer map names no metal or via layer")
    return names, routing


def layer_name(names, key):
    return f"{names.get(key, 'unmapped')} {key[0]}/{key[1]}"


# GDS
def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing GDS: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise Unreadable(f"{path}: top cells {tops}, not one")
    return layout


def base_cells(layout, base):
    """Names of the cells that hold a shape on a base layer, themselves or below."""
    indexes = [index for index in layout.layer_indexes()
               if (layout.get_info(index).layer, layout.get_info(index).datatype) in base]
    carrying = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in indexes) or \
                any(child in carrying for child in cell.each_child_cell()):
            carrying.add(cell_index)
    return {layout.cell(cell_index).name for cell_index in carrying}


class Differences:
    """Collects what LayoutDiff reports, cell by cell and layer by layer."""

    def __init__(self, layouts, routing):
        self.layouts = layouts
        self.routing = routing
        self.carrying = set()
        for layout in layouts:
            layers = {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}
            self.carrying |= base_cells(layout, layers - routing)
        self.failures = []
        self.base_counts = collections.Counter()
        self.metal = collections.defaultdict(lambda: [db.Region(), db.Region(), 0, 0, set()])
        self.moved_wiring = []
        self.cell = "?"
        self.layer = None

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def cell_only(self, side, cell):
        if cell.name in self.carrying:
            self.failures.append(f"cell {cell.name} with base layers only in the layout {side}")

    def shape(self, side, polygon=None):
        if self.layer not in self.routing:
            self.base_counts[(self.layer, self.cell, side)] += 1
            return
        entry = self.metal[self.layer]
        entry[2 + side] += 1
        entry[4].add(self.cell)
        if polygon is not None:
            entry[side].insert(polygon)

    def instance(self, side, array):
        layout = self.layouts[side]
        child = layout.cell(array.cell_index).name
        if child in self.carrying:
            self.failures.append(f"cell {self.cell}: a placement of {child} at {array.trans} "
                                 f"only in the layout {('before', 'after')[side]}")
        else:
            # The array lives only as long as the callback, so its content is copied.
            placements = [db.ICplxTrans(trans) for trans in array.each_cplx_trans()]
            self.moved_wiring.append((side, array.cell_index, placements, self.cell))

    def attach(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.cell_only("before", cell)
        diff.on_cell_in_b_only = lambda cell: self.cell_only("after", cell)
        diff.on_polygon_in_a_only = lambda polygon, properties: self.shape(0, polygon)
        diff.on_polygon_in_b_only = lambda polygon, properties: self.shape(1, polygon)
        for kind in ("text", "edge", "edge_pair", "box", "path"):
            setattr(diff, f"on_{kind}_in_a_only", lambda item, properties: self.shape(0))
            setattr(diff, f"on_{kind}_in_b_only", lambda item, properties: self.shape(1))
        diff.on_instance_in_a_only = lambda array, properties: self.instance(0, array)
        diff.on_instance_in_b_only = lambda array, properties: self.instance(1, array)

    def add_wiring_cells(self):
        """Metal and vias of the wiring cells (vias) placed in one layout and not the other."""
        cache = {}
        for side, child, placements, parent in self.moved_wiring:
            layout = self.layouts[side]
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                if key not in self.routing:
                    continue
                if (side, child, index) not in cache:
                    # A flat copy: a region on the layout's own layer counts every placement.
                    cache[(side, child, index)] = db.Region()
                    cache[(side, child, index)].insert(layout.cell(child).begin_shapes_rec(index))
                shapes = cache[(side, child, index)]
                if shapes.is_empty():
                    continue
                entry = self.metal[key]
                entry[4].add(parent)
                for trans in placements:
                    entry[side].insert(shapes.transformed(trans))
                    entry[2 + side] += shapes.count()


def compare_gds(before_path, after_path, names, routing):
    layouts = (read_gds(before_path), read_gds(after_path))
    if layouts[0].dbu != layouts[1].dbu:
        return [f"database units differ: {layouts[0].dbu} against {layouts[1].dbu}"], {}, 0
    tops = [layout.top_cell().name for layout in layouts]
    if tops[0] != tops[1]:
        return [f"top cells differ: {tops[0]} against {tops[1]}"], {}, 0

    differences = Differences(layouts, routing)
    diff = db.LayoutDiff()
    differences.attach(diff)
    diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons
                 | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
    differences.add_wiring_cells()

    failures = list(differences.failures)
    for (layer, cell, side), count in sorted(differences.base_counts.items()):
        failures.append(f"base layer {layer_name(names, layer)} in cell {cell}: {count} shapes only in the layout "
                        f"{('before', 'after')[side]}")
    dbu = layouts[0].dbu
    changes = {}
    for key, (removed, added, removed_count, added_count, cells) in differences.metal.items():
        box = (removed + added).bbox().to_dtype(dbu)
        changes[key] = ((removed ^ added).area() * dbu * dbu, removed_count, added_count, sorted(cells), box)
    cell_count = len({cell.name for cell in layouts[0].each_cell()} & {cell.name for cell in layouts[1].each_cell()})
    return failures, changes, cell_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms", "asap7", "KLayout", "asap7.lyt"),
                        help="KLayout technology whose LEF/DEF layer map names the metal and via layers")
    options = parser.parse_args()

    try:
        names, routing = routing_layers(options.technology)
        count, instance_failures = compare_components(options.before_def, options.after_def)
        gds_failures, changes, cell_count = compare_gds(options.before_gds, options.after_gds, names, routing)
    except Unreadable as error:
        print(f"ERROR {error}")
        print("FAILED")
        return 2

    for failure in instance_failures:
        print(f"FAIL instances: {failure}")
    if not instance_failures:
        print(f"PASS instances: {count} in both, each with its master, location and orientation")
    for failure in gds_failures:
        print(f"FAIL gds: {failure}")
    if not gds_failures:
        print(f"PASS gds: every layer outside metal and vias is the same in all {cell_count} cells, "
              f"and so is every placement of a cell that holds such a layer")
    for key in sorted(changes):
        area, removed, added, cells, box = changes[key]
        print(f"METAL {layer_name(names, key)}: {removed} shapes only before, {added} only after, "
              f"{area:.4f} um2 between them, in {' '.join(cells)} within {box} um")
    if not changes:
        print("METAL no metal or via layer differs")
    failed = bool(instance_failures or gds_failures)
    print("FAILED" if failed else "PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
