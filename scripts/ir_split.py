#!/usr/bin/env python3
"""Static IR drop of each level against its share of the limit, from the sign-off reports."""
import argparse
import json
import os
import sys

# The drops of the two levels add, so the 2% limit is shared as 1.4% for the top and 0.6% for
# each partition (specification, section Power grid and IR drop).
SHARES = {"parula_tsf": 1.4, "tsf_slice": 0.6, "tsf_aligner": 0.6}
TOTAL_PCT = 2.0


def level_drop(path, level):
    """The worst static drop in percent, and what the report says of it, or None and the reason."""
    if not os.path.isfile(path):
        return None, f"not run: no sign-off report {path}"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"not run: {path} cannot be read ({error})"
    if report.get("name", level) != level:
        return None, f"not run: {path} is the report of {report.get('name')}"
    layouts = [name for name in report.get("inputs", {}) if name.endswith((".def", ".odb"))]
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"not run: {path} has no ir check (verdict {report.get('verdict')}, " \
                     f"{'early run' if report.get('early') else 'not run: ' + ', '.join(report.get('not_run', []))})"
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        return None, f"not run: the ir check of {path} ({check.get('status')}) gives no ir_drop_pct"
    items = "; ".join(f"{item.get('name')} {item.get('text')}" for item in check.get("items", []))
    return float(figure), f"{', '.join(layouts) or 'no layout named'}, ir check {check.get('status')}" \
                          f"{': ' + items if items else ''}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build", help="folder of the signoff-LEVEL folders")
    args = parser.parse_args()

    failures = 0
    drops = {}
    for level, share in SHARES.items():
        path = os.path.join(args.reports, f"signoff-{level}", "report.json")
        drop, detail = level_drop(path, level)
        if drop is None:
            print(f"FAIL ir/{level}: {detail}")
            failures += 1
            continue
        drops[level] = drop
        ok = drop <= share
        print(f"{'PASS' if ok else 'FAIL'} ir/{level}: {drop:.3f}% against its share of {share}% ({detail})")
        failures += 0 if ok else 1
    if len(drops) == len(SHARES):
        worst = drops["parula_tsf"] + max(drops["tsf_slice"], drops["tsf_aligner"])
        ok = worst <= TOTAL_PCT
        print(f"{'PASS' if ok else 'FAIL'} ir/sum: top and worst partition add to {worst:.3f}%, limit {TOTAL_PCT}%")
        failures += 0 if ok else 1
    else:
        print("FAIL ir/sum: not run, a level has no figure")
        failures += 1
    print(f"{'FAILED' if failures else 'PASSED'} ir split with {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
