"""Table of port timing from the block's Liberty against flat timing, from the comparison runs."""

import sys

work, corners = sys.argv[1], sys.argv[2:]
drives = ("cell", "ideal")
# A model that sits within this of flat timing at every compared port, with either drive, passes.
limit = 5.0
# A Liberty figure above flat timing is on the safe side for these, below it for the others.
safe_above = {"setup", "hold", "late"}


def read(side, corner, drive):
    path = f"{work}/compare_{side}_{corner}_{drive}.txt"
    with open(path) as lines:
        found = {line.split()[0]: line.split()[1:] for line in lines if line.strip()}
    if not found:
        sys.exit(f"{path} has no ports")
    return found


rows = []
worst = {drive: 0.0 for drive in drives}
for corner in corners:
    runs = {(side, drive): read(side, corner, drive) for side in ("flat", "model") for drive in drives}
    ports = set(runs["flat", "cell"])
    if any(set(run) != ports for run in runs.values()):
        sys.exit(f"the runs at {corner} compare different ports")
    for port, (clock, kinds, *_) in runs["flat", "cell"].items():
        for index, kind in enumerate(kinds.split("/")):
            figures = {key: float(run[port][2 + index]) for key, run in runs.items()}
            difference = {drive: figures["model", drive] - figures["flat", drive] for drive in drives}
            for drive in drives:
                worst[drive] = max(worst[drive], abs(difference[drive]))
            side = "safe" if (difference["cell"] >= 0) == (kind in safe_above) else "unsafe"
            rows.append((corner, port, clock, kind, figures["flat", "cell"], figures["model", "cell"],
                         difference["cell"], side, difference["ideal"], difference["cell"] - difference["ideal"]))

print("BUFx4 at the inputs (the difference at a 20 ps transition instead, and the rest, which the port nets' RC makes)")
print(f"{'corner':6} {'port':18} {'clock':8} {'figure':7} {'flat ps':>9} {'Liberty ps':>10} {'difference':>10} "
      f"{'side':6} {'at 20 ps':>8} {'port net':>8}")
for corner, port, clock, kind, flat, model, difference, side, ideal, net in rows:
    print(f"{corner:6} {port:18} {clock:8} {kind:7} {flat:9.1f} {model:10.1f} {difference:+10.1f} "
          f"{side:6} {ideal:+8.1f} {net:+8.1f}")
largest = max(worst.values())
verdict = "PASS" if largest <= limit else "FAIL"
print(f"{verdict} compare: largest difference {worst['cell']:.1f} ps with a BUFx4 and {worst['ideal']:.1f} ps "
      f"at a 20 ps transition, over {len(rows)} figures each, limit {limit:.1f} ps")
