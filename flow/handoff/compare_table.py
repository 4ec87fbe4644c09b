"""Table of port timing from the block's Liberty against flat timing, from the comparison runs."""

import sys

work, corners = sys.argv[1], sys.argv[2:]
# A model that sits within this of flat timing at every compared port passes.
limit = 5.0

rows = []
worst = 0.0
for corner in corners:
    sides = {}
    for side in ("flat", "model"):
        with open(f"{work}/compare_{side}_{corner}.txt") as lines:
            sides[side] = {line.split()[0]: line.split()[1:] for line in lines if line.strip()}
    if set(sides["flat"]) != set(sides["model"]) or not sides["flat"]:
        sys.exit(f"the two sides at {corner} compare different ports")
    for port, (clock, kinds, *flat) in sides["flat"].items():
        model = sides["model"][port][2:]
        for kind, flat_value, model_value in zip(kinds.split("/"), flat, model):
            difference = float(model_value) - float(flat_value)
            worst = max(worst, abs(difference))
            rows.append((corner, port, clock, kind, float(flat_value), float(model_value), difference))

print(f"{'corner':6} {'port':18} {'clock':8} {'figure':7} {'flat ps':>9} {'Liberty ps':>10} {'difference':>10}")
for corner, port, clock, kind, flat_value, model_value, difference in rows:
    print(f"{corner:6} {port:18} {clock:8} {kind:7} {flat_value:9.1f} {model_value:10.1f} {difference:+10.1f}")
verdict = "PASS" if worst <= limit else "FAIL"
print(f"{verdict} compare: largest difference {worst:.1f} ps over {len(rows)} figures, limit {limit:.1f} ps")
