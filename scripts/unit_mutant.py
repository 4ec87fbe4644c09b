#!/usr/bin/env python3
"""Slice RTL with candidate_valid of one compare unit stuck at 0 or 1."""
import argparse
import json
import pathlib
import sys

RTL = pathlib.Path("rtl")


def patch(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"unit_mutant: {name}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phase", type=int, required=True)
    parser.add_argument("--anchor", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Unit: the stuck input forces candidate_valid, the other units keep |candidate
    unit = (RTL / "tsf_slice_unit.sv").read_text()
    unit = patch(unit, "  input  logic first_row,\n",
                 "  input  logic first_row,\n  input  logic stuck,\n", "unit port")
    unit = patch(unit, "  assign candidate_valid = |candidate;\n",
                 f"  assign candidate_valid = stuck ? 1'b{args.value} : |candidate;\n", "unit valid")

    # Phase row: one stuck bit per anchor
    row = (RTL / "tsf_slice_phase_row.sv").read_text()
    row = patch(row, "  input  logic first_row,\n",
                "  input  logic first_row,\n  input  logic [ANCHORS-1:0] stuck,\n", "row port")
    row = patch(row, "      .first_row   (first_copy),\n",
                "      .first_row   (first_copy),\n      .stuck       (stuck[a]),\n", "row unit")

    # Slice: a constant that selects the anchor in the chosen phase row only
    bits = 1 << args.anchor
    slice_text = (RTL / "tsf_slice.sv").read_text()
    slice_text = patch(slice_text, "      .first_row   (first_row),\n",
                       f"      .first_row   (first_row),\n"
                       f"      .stuck       ((p == {args.phase}) ? ANCHORS'({bits}) : ANCHORS'(0)),\n",
                       "slice row")

    for name, text in (("tsf_slice_unit.sv", unit), ("tsf_slice_phase_row.sv", row),
                       ("tsf_slice.sv", slice_text)):
        (args.out / name).write_text(text)

    # File list of the slice with the three copies in place of their originals
    files = json.loads(pathlib.Path("designs/tsf_slice.json").read_text())["files"]
    copied = {"tsf_slice.sv", "tsf_slice_phase_row.sv", "tsf_slice_unit.sv"}
    lines = []
    for name in files:
        path = pathlib.Path(name)
        lines.append(str(args.out / path.name) if path.name in copied else name)
    (args.out / "files.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
