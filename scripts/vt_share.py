#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a netlist."""
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25.0
# taps, fill and decoupling cells carry no logic and are left out of the count
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

cell = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.MULTILINE)


def main(path, label=None):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"{'FAIL slvt/' + label + ': ' if label else ''}cannot read {path}: {error.strerror}")
        if label:
            print(f"FAILED threshold share of {label}")
        return 1
    counts = Counter(flavour for name, flavour in cell.findall(text)
                     if not name.startswith(PHYSICAL))
    total = sum(counts.values())
    if total == 0:
        print(f"{'FAIL slvt/' + label + ': ' if label else ''}no standard cells found in {path}")
        if label:
            print(f"FAILED threshold share of {label}")
        return 1
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:5s} {counts[flavour]:7d} cells {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "meets" if share <= SLVT_LIMIT_PCT else "exceeds"
    print(f"SLVT share {share:.1f}% of {total} cells {verdict} the {SLVT_LIMIT_PCT:.0f}% limit")
    if label:
        print(f"{'PASS' if share <= SLVT_LIMIT_PCT else 'FAIL'} slvt/{label}: {share:.1f}% of the {total} cells "
              f"of {path}, limit {SLVT_LIMIT_PCT:.0f}%")
        print(f"{'PASSED' if share <= SLVT_LIMIT_PCT else 'FAILED'} threshold share of {label}")
    return 0 if share <= SLVT_LIMIT_PCT else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--label", help="name of the verdict line")
    args = parser.parse_args()
    sys.exit(main(args.netlist, args.label))
