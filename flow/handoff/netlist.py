"""Hand-off netlist: the top's final netlist with the partitions' final netlists, in one file."""

import re
import sys

out_path, top_path, partition_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
top_name = "parula_tsf"

# Fill, decap and tap cells have no logic and no timing view, so they stay in the GDS only.
physical = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
module = re.compile(r"^module\s+(\w+)", re.M)


def read_netlist(path):
    text = open(path).read()
    names = module.findall(text)
    if len(names) != 1:
        sys.exit(f"{path}: expected one module, found {len(names)} ({' '.join(names)})")
    kept = []
    dropped = 0
    for line in text.splitlines():
        if physical.match(line):
            dropped += 1
        else:
            kept.append(line)
    return names[0], "\n".join(kept) + "\n", dropped


top, top_text, top_dropped = read_netlist(top_path)
if top != top_name:
    sys.exit(f"{top_path}: module {top}, not {top_name}")

parts = []
for path in partition_paths:
    name, text, dropped = read_netlist(path)
    instances = re.findall(rf"^\s*{name}\s+(\S+)\s*\(", top_text, re.M)
    if not instances:
        sys.exit(f"{top_path} has no instance of {name}")
    parts.append((name, path, text, dropped, instances))

with open(out_path, "w") as out:
    out.write(f"// {top_name} with its partitions, written by flow/handoff/netlist.py from the final netlists\n")
    for name, path, text, dropped, instances in parts:
        out.write(text)
    out.write(top_text)

for name, path, text, dropped, instances in parts:
    print(f"{name}: {path}, {dropped} fill, decap and tap cells left out, placed as {' '.join(instances)}")
print(f"{top_name}: {top_path}, {top_dropped} fill, decap and tap cells left out")
