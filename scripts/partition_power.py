#!/usr/bin/env python3
"""Power of each hardened partition for the top's IR analysis, from the partitions' own sign-off runs."""
import argparse
import csv
import json
import os
import re
import sys
import tomllib

PARTITIONS = ["tsf_slice", "tsf_aligner"]
BEGIN = "# IR load of the partitions"
END = "# end of the IR load"


def memory_powers(limits_path):
    """The specification's power of each memory for IR analysis, in mW, from a partition's limits."""
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    powers = limits.get("power", {}).get("macro_mw", {})
    if not powers:
        sys.exit(f"{limits_path} gives no [power] macro_mw for the partition's memories")
    return powers


def partition_load(run_folder, limits_path, memory):
    """Logic power and memory power in mW of one partition's run, and a line that describes them."""
    table = os.path.join(run_folder, "power", "instances.tsv")
    report_path = os.path.join(run_folder, "report.json")
    for path in (table, report_path):
        if not os.path.isfile(path):
            sys.exit(f"missing {path}: run the partition's sign-off with its power check first")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        sys.exit(f"{report_path}: the power check is {check.get('status', 'not run')}, not pass")
    run_mw = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(run_mw, (int, float)):
        sys.exit(f"{report_path}: the power check gives no power_mw")

    specified = memory_powers(limits_path)
    logic_mw = 0.0
    liberty_mw = {}
    rows = 0
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{table}: unreadable row {rows + 2}: {row}")
            rows += 1
            if row["cell"] in specified:
                liberty_mw.setdefault(row["cell"], []).append(watts * 1e3)
            else:
                logic_mw += watts * 1e3
    if not rows:
        sys.exit(f"{table} lists no instance")
    for cell in specified:
        if cell not in liberty_mw:
            sys.exit(f"{table} has no instance of {cell}, which the limits name")

    # The run's total holds the memories' Liberty power plus the limits' power for each memory, so the
    # table must add up to it, or some instance is missing from it.
    added_mw = sum(specified[cell] * len(powers) for cell, powers in liberty_mw.items())
    table_mw = logic_mw + sum(sum(powers) for powers in liberty_mw.values())
    if abs(table_mw + added_mw - run_mw) > 0.001 * run_mw:
        sys.exit(f"{table} adds up to {table_mw:.3f} mW, and with {added_mw:.3f} mW from the limits to "
                 f"{table_mw + added_mw:.3f} mW, where the run gives {run_mw:.3f} mW")

    if memory == "specification":
        memory_mw = sum(specified[cell] * len(powers) for cell, powers in liberty_mw.items())
    else:
        memory_mw = sum(sum(powers) for powers in liberty_mw.values())
    counts = ", ".join(f"{len(powers)} x {cell} at {specified[cell] if memory == 'specification' else sum(powers) / len(powers):.3f} mW"
                       for cell, powers in sorted(liberty_mw.items()))
    return logic_mw, memory_mw, f"run {run_mw:.3f} mW, logic {logic_mw:.3f} mW, memories {counts}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="folder of the partitions' signoff-NAME runs")
    parser.add_argument("--memory", choices=["specification", "liberty"], default="specification",
                        help="memory power: the specification's figures, or the memories' Liberty power")
    parser.add_argument("--config", default="signoff/parula_tsf.toml",
                        help="configuration whose IR load block is rewritten")
    parser.add_argument("--print", action="store_true", help="print the block instead of rewriting it")
    args = parser.parse_args()

    sources = []
    settings = []
    for name in PARTITIONS:
        run_folder = os.path.join(args.build, f"signoff-{name}")
        logic_mw, memory_mw, detail = partition_load(run_folder, f"signoff/{name}.limits.toml", args.memory)
        print(f"{name}: {logic_mw + memory_mw:.3f} mW ({detail})", file=sys.stderr)
        sources.append(os.path.join(run_folder, "power", "instances.tsv"))
        settings.append(f"macro_mw.{name} = {logic_mw + memory_mw:.2f}")

    if args.memory == "specification":
        reason = [
            "# The specification fixes the memories' power for IR analysis (1.5 mW for each 64x64 and 4 mW",
            "# for each 256x128 macro), so each partition counts at its own run's logic power plus those.",
            "# The run's own total would also hold the memories' abstract Liberty power.",
        ]
    else:
        reason = ["# Each partition at its own run's logic power plus its memories' abstract Liberty power."]
    block = [
        BEGIN,
        *reason,
        f"# Generated by scripts/partition_power.py --memory {args.memory} from {' and '.join(sources)}: do not edit.",
        "[power]",
        *settings,
        END,
    ]
    if args.print:
        print("\n".join(block))
        return 0

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        sys.exit(f"{args.config} has no block from '{BEGIN}' to '{END}' to rewrite")
    with open(args.config, "w") as out:
        out.write(pattern.sub(lambda match: "\n".join(block) + "\n", text))
    print(f"{args.config}: {', '.join(settings)}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
