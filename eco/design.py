#!/usr/bin/env python3
# Design description of the patched sources
# RTL files that the patches changed or added point into the copy, the others keep their own
# paths. The bench, its include folders and the model are taken from the copy as a whole.
import filecmp
import json
import os
import sys

original_path, copy = sys.argv[1], sys.argv[2]
with open(os.path.join(copy, "design.json")) as handle:
    design = json.load(handle)


def relocated(path):
    patched = os.path.join(copy, path)
    if not os.path.exists(patched):
        sys.exit(f"design.py: {path} is not in {copy}")
    if os.path.exists(path) and filecmp.cmp(path, patched, shallow=False):
        return path
    return patched


design["files"] = [relocated(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [os.path.join(copy, path) for path in bench["files"]]
bench["inc"] = [os.path.join(copy, path) for path in bench["inc"]]
design["model"] = os.path.join(copy, design["model"])
for path in design["files"] + bench["files"] + bench["inc"] + [design["model"]]:
    if not os.path.exists(path):
        sys.exit(f"design.py: {path} is missing")
json.dump(design, sys.stdout, indent=2)
print()
