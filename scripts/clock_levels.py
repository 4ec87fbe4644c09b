#!/usr/bin/env python3
"""Clock insertion across the levels: the top must reach each partition's clock pin early by the
partition's own insertion delay, so that the mean arrival at the registers is the same at both levels."""
import argparse
import re
import sys

# Port registers sit within 30 ps of the mean arrival (specification, section Clocks), which
# bounds how far a partition's mean may lie from the top's.
WINDOW_PS = 30.0

registers = re.compile(r"CLOCK registers (\w+) count (\d+) min (\S+) max (\S+) mean (\S+)")
partition = re.compile(r"CLOCK partition (\w+) (\w+) early (\S+) late (\S+)")


def read(path):
    found = {"registers": None, "partitions": {}, "faults": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        found["faults"].append(f"cannot read {path}: {error.strerror}")
        return found
    for line in lines:
        if match := registers.match(line):
            found["registers"] = dict(zip(("level", "count", "min", "max", "mean"),
                                          (match.group(1), int(match.group(2)), *map(float, match.groups()[2:]))))
        elif match := partition.match(line):
            found["partitions"][match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif line.startswith("CLOCK fault"):
            found["faults"].append(line[len("CLOCK fault: "):])
    if found["registers"] is None and not found["faults"]:
        found["faults"].append(f"{path} has no register clock figures")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="log of flow/checks/clocks.tcl at the top")
    parser.add_argument("--level", action="append", default=[], help="LEVEL=LOG of a partition")
    args = parser.parse_args()

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failures += 0 if ok else 1

    levels = {"parula_tsf": read(args.top)}
    for entry in args.level:
        name, path = entry.split("=", 1)
        levels[name] = read(path)
    for name, found in levels.items():
        if found["faults"]:
            verdict(f"clock/{name}", False, "not run: " + "; ".join(found["faults"]))
        else:
            figures = found["registers"]
            print(f"clock/{name}: {figures['count']} registers, insertion {figures['min']:.1f} to "
                  f"{figures['max']:.1f} ps, mean {figures['mean']:.1f} ps, skew {figures['max'] - figures['min']:.1f} ps")

    top = levels["parula_tsf"]
    if top["registers"] is None:
        print(f"FAILED clock levels with {failures} failures")
        return 1
    mean = top["registers"]["mean"]
    low, high = top["registers"]["min"], top["registers"]["max"]
    if len(top["partitions"]) != 5:
        verdict("clock/partitions", False, f"{len(top['partitions'])} partition clock pins timed at the top, expected five")
    for instance, (level, early, late) in sorted(top["partitions"].items()):
        inner = levels.get(level, {}).get("registers")
        if inner is None:
            verdict(f"clock/{instance}", False, f"not run: no clock figures of {level}")
            continue
        pin = (early + late) / 2
        arrival = pin + inner["mean"]
        low = min(low, pin + inner["min"])
        high = max(high, pin + inner["max"])
        verdict(f"clock/{instance}", abs(arrival - mean) <= WINDOW_PS,
                f"clock pin at {pin:.1f} ps (early {early:.1f}, late {late:.1f}), {level} inserts {inner['mean']:.1f} ps, "
                f"mean register arrival {arrival:.1f} ps against the top's {mean:.1f} ps, "
                f"{arrival - mean:+.1f} ps, limit {WINDOW_PS:.0f} ps")
    print(f"clock/flat: register arrivals over both levels from {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps")
    print(f"{'FAILED' if failures else 'PASSED'} clock levels with {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
