#!/usr/bin/env python3
"""Static drop of each supply rail from the ir check of one sign-off run, a line a rail."""
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--label", default="ir", help="first word of every line")
    args = parser.parse_args()

    try:
        check = json.load(open(args.report))["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.label}: no ir check in {args.report} ({error!r})")
        return 1

    found = set()
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        if rail not in RAILS:
            continue
        figures = ITEM.match(item.get("text", ""))
        if not figures:
            print(f"FAIL {args.label}: cannot read the {rail} item of {args.report}: {item.get('text')}")
            return 1
        drop_pct, share_pct, drop_mv, node, x, y = figures.groups()
        print(f"{args.label} rail={rail} drop_pct={float(drop_pct):.3f} drop_mv={drop_mv} share_pct={share_pct} "
              f"node={node} x_um={x} y_um={y} status={item.get('status')}")
        found.add(rail)

    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        print(f"FAIL {args.label}: the ir check of {args.report} ({check.get('status')}) gives no drop of {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
