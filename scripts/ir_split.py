#!/usr/bin/env python3
"""Static IR drop of each level against its share of the limit, from the sign-off reports."""
import argparse
import json
import os
import sys
import tomllib

from partition_power import PARTITIONS, partition_load

# The drops of the two levels add, so the 2% limit is shared as 1.4% for the top and 0.6% for
# each partition (specification, section Power grid and IR drop).
SHARES = {"parula_tsf": 1.4, "tsf_slice": 0.6, "tsf_aligner": 0.6}
TOTAL_PCT = 2.0


def level_drop(path, level, run_name):
    """The worst static drop in percent, and what the report says of it, or None and the reason."""
    if not os.path.isfile(path):
        return None, f"not run: no sign-off report {path}"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"not run: {path} cannot be read ({error})"
    if report.get("name", run_name) != run_name:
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


def configuration(path, seen=()):
    """A sign-off configuration with the tables of the files that it includes, which add up."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        if included in seen:
            continue
        for key, value in configuration(included, seen + (path,)).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def load_check(config_path, folders):
    """Whether the top counts each partition at the power that its own run now gives."""
    try:
        configured = configuration(config_path).get("power", {}).get("macro_mw", {})
    except (OSError, ValueError) as error:
        return False, f"not run: {config_path} cannot be read ({error})"
    found = []
    for name in PARTITIONS:
        if name not in configured:
            return False, f"{config_path} sets no power.macro_mw.{name}, so the top counts the run's total"
        try:
            logic_mw, memory_mw, _ = partition_load(folders[name],
                                                   f"signoff/{name}.limits.toml", "specification")
        except SystemExit as error:
            return False, f"not run: {error}"
        if abs(configured[name] - (logic_mw + memory_mw)) > 0.006:
            return False, f"{config_path} counts {name} at {configured[name]} mW where its run now gives " \
                          f"{logic_mw + memory_mw:.2f} mW: run scripts/partition_power.py and the top's ir again"
        found.append(f"{name} at {configured[name]} mW")
    return True, f"the top counts {' and '.join(found)}, each at its own run's logic power plus the specification's memory power"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build", help="folder of the signoff-LEVEL folders")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="take a level's report from another run folder")
    parser.add_argument("--config", default="signoff/parula_tsf.toml",
                        help="the configuration of the released top, whose run is signoff-NAME")
    args = parser.parse_args()

    # The top's run bears the name of its configuration. An unreadable one fails the load check.
    top_run = os.path.splitext(os.path.basename(args.config))[0]
    try:
        top_run = configuration(args.config).get("name", top_run)
    except (OSError, ValueError):
        pass
    runs = {level: top_run if level == "parula_tsf" else level for level in SHARES}
    folders = {level: os.path.join(args.reports, f"signoff-{runs[level]}") for level in SHARES}
    for entry in args.level:
        level, _, folder = entry.partition("=")
        if level not in SHARES or not folder:
            parser.error(f"--level {entry}: give one of {', '.join(SHARES)} and a folder")
        folders[level] = folder

    failures = 0
    drops = {}
    for level, share in SHARES.items():
        path = os.path.join(folders[level], "report.json")
        drop, detail = level_drop(path, level, runs[level])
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

    # The top's figure holds only while its partition power follows the partitions' own runs.
    ok, detail = load_check(args.config, folders)
    print(f"{'PASS' if ok else 'FAIL'} ir/load: {detail}")
    failures += 0 if ok else 1
    print(f"{'FAILED' if failures else 'PASSED'} ir split with {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
