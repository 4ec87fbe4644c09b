"""Liberty of the block at one corner: the functional model, with the scan ports' groups of the shift model."""

import re
import sys

out_path, func_path, shift_path, library_name = sys.argv[1:5]
clocks = ("clk", "axi_clk")
scan_port = re.compile(r"^scan_(en|in\[\d+\]|out\[\d+\])$")

# Ports without arcs, by design: the interface ties the low bit of each response and ignores the
# two low address bits, so these have no path to or from a register.
no_arcs = {
    "s_axi_awaddr[0]": "unread", "s_axi_awaddr[1]": "unread",
    "s_axi_araddr[0]": "unread", "s_axi_araddr[1]": "unread",
    "s_axi_bresp[0]": "tied low", "s_axi_rresp[0]": "tied low",
}


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace ends at start."""
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index), text.find("}", index)
        if brace[1] < 0:
            sys.exit("unbalanced braces")
        if 0 <= brace[0] < brace[1]:
            depth += 1
            index = brace[0] + 1
        else:
            depth -= 1
            index = brace[1] + 1
    return index


def pin_groups(text):
    groups = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        groups[match.group(1)] = (match.start(), group_end(text, match.end()))
    return groups


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        found[match.group(1)] = text[match.start():group_end(text, match.end())]
    return found


func = open(func_path).read()
shift = open(shift_path).read()
func_pins = pin_groups(func)
shift_pins = pin_groups(shift)
if set(func_pins) != set(shift_pins):
    sys.exit(f"the two models have different ports: {sorted(set(func_pins) ^ set(shift_pins))}")

# scan ports from the shift model, whose table templates join the library under new names
shift_templates = templates(shift)
wanted = set()
replacements = []
for name, (start, end) in func_pins.items():
    if not scan_port.match(name):
        continue
    shift_start, shift_end = shift_pins[name]
    group = shift[shift_start:shift_end]
    wanted.update(re.findall(r"\((template_\d+)\)", group))
    group = re.sub(r"\((template_\d+)\)", r"(shift_\1)", group)
    replacements.append((start, end, group))
if not replacements:
    sys.exit("no scan ports found")
merged = func
for start, end, group in sorted(replacements, reverse=True):
    merged = merged[:start] + group + merged[end:]

last_template = list(re.finditer(r"lu_table_template\(\w+\)\s*\{", merged))[-1]
insert_at = group_end(merged, last_template.end())
added = "".join("\n  " + shift_templates[name].replace(f"lu_table_template({name})", f"lu_table_template(shift_{name})")
                for name in sorted(wanted, key=lambda name: int(name.split("_")[1])))
merged = merged[:insert_at] + added + merged[insert_at:]

merged, renamed = re.subn(r"^library \(\w+\)", f"library ({library_name})", merged, count=1, flags=re.M)
if not renamed:
    sys.exit("no library group found")
merged = merged.replace("library (", f"/* scan ports from the shift mode's model, merged by flow/handoff/merge_liberty.py */\nlibrary (", 1)

# every clock, every port's arcs
faults = []
pins = pin_groups(merged)
for clock in clocks:
    if clock not in pins or "clock : true" not in merged[slice(*pins[clock])]:
        faults.append(f"{clock} is not a clock pin")
for name, (start, end) in sorted(pins.items()):
    if name in clocks:
        continue
    group = merged[start:end]
    direction = re.search(r"direction : (\w+);", group).group(1)
    types = set(re.findall(r"timing_type : (\w+);", group))
    related = set(re.findall(r'related_pin : "([^"]+)";', group))
    needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
    if name in no_arcs:
        if types:
            faults.append(f"{name} is listed as {no_arcs[name]} but has arcs")
        continue
    if not needed <= types:
        faults.append(f"{name} ({direction}) lacks {' '.join(sorted(needed - types))}")
    if not related <= set(clocks):
        faults.append(f"{name} has arcs to {' '.join(sorted(related - set(clocks)))}")
if faults:
    sys.exit("\n".join(faults))

open(out_path, "w").write(merged)
print(f"{out_path}: {len(pins)} pins, {len(replacements)} scan ports from the shift model, "
      f"{len(no_arcs)} ports without arcs ({', '.join(sorted(no_arcs))})")
