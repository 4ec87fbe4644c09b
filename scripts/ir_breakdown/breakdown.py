"""Shares of the worst node's drop by layer, via and place, from solve.py's share file."""
import sys
from collections import defaultdict

partitions = {
    "u_aligner": (162.528, 60.480, 162.528 + 75.222, 60.480 + 79.11),
    "u_slice0": (1.080, 1.152, 1.080 + 100.548, 1.152 + 92.88),
    "u_slice1": (298.512, 1.152, 298.512 + 100.548, 1.152 + 92.88),
    "u_slice2": (1.080, 105.984, 1.080 + 100.548, 105.984 + 92.88),
    "u_slice3": (298.512, 105.984, 298.512 + 100.548, 105.984 + 92.88),
}
def where(x, y):
    for name, (x0, y0, x1, y1) in partitions.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over " + name
    return "spine and channels"
def parse(name):
    kind, layer, x, y = name.split("_")[:4]
    return kind, layer, int(x) / 1000, int(y) / 1000

totals = defaultdict(float)
places = defaultdict(float)
total = 0.0
for line in open(sys.argv[1]):
    if line.startswith("node0"):
        continue
    n0, n1, ohm, share = line.rstrip().split(",")
    share = float(share)
    k0, l0, x0, y0 = parse(n0)
    k1, l1, x1, y1 = parse(n1)
    if "ITermNode" in (k0, k1):
        part = "tie to instances"
    elif l0 == l1:
        part = f"{l0} along"
    else:
        part = "via " + "-".join(sorted((l0, l1)))
    totals[part] += share
    places[(part, where((x0 + x1) / 2, (y0 + y1) / 2))] += share
    total += share
print(f"total {total*1e3:.3f} mV")
for part, value in sorted(totals.items(), key=lambda item: -item[1]):
    print(f"  {part:20s} {value*1e3:7.3f} mV  {100*value/total:5.1f}%")
print("by place")
for (part, place), value in sorted(places.items(), key=lambda item: -item[1])[:14]:
    print(f"  {part:20s} {place:20s} {value*1e3:7.3f} mV")
