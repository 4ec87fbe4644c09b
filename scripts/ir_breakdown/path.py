"""Where the drop of the worst node sits: the path of largest current from it back to a feed point."""
import sys
from collections import defaultdict

spice, drops = sys.argv[1], sys.argv[2]
args = [x for x in sys.argv[3:] if x != "-v"]
start = args[0] if args else None
drop = {}
for line in open(drops):
    if line.startswith("node,"):
        continue
    name, value = line.rstrip().split(",")
    drop[name] = float(value)
edges = defaultdict(list)
sink_name = {}
pending = None
for line in open(spice):
    if line.startswith("R"):
        _, n0, n1, value = line.split()
        r = float(value[2:])
        edges[n0].append((n1, r)); edges[n1].append((n0, r))
    elif line.startswith("* Sink for"):
        pending = line.split("for ", 1)[1].strip()
    elif line.startswith("I") and pending:
        sink_name[line.split()[1]] = pending
        pending = None

node = start or max((n for n in drop if n.startswith("ITerm")), key=drop.get)
print(f"worst node {node} ({sink_name.get(node, '?')}): {drop[node]*1e3:.3f} mV")
def layer(name):
    return name.split("_")[1]
def kind(n0, n1):
    l0, l1 = layer(n0), layer(n1)
    if n0.startswith("ITerm") or n1.startswith("ITerm"):
        return "tie to the instance"
    if l0 == l1:
        return f"{l0} along"
    return "via " + "-".join(sorted((l0, l1)))
share = defaultdict(float)
steps = []
while drop[node] > 1e-7:
    # nodes tied by near-zero resistors share one voltage: search from all of them
    cluster, todo = {node}, [node]
    while todo:
        for other, r in edges[todo.pop()]:
            if r <= 0.01 and other not in cluster:
                cluster.add(other); todo.append(other)
    options = [(member, other, r) for member in cluster for other, r in edges[member] if r > 0.01]
    member, other, r = max(options, key=lambda e: (drop[e[0]] - drop[e[1]]) / e[2])
    current = (drop[member] - drop[other]) / r
    if current <= 0:
        break
    step = drop[member] - drop[other]
    share[kind(member, other)] += step
    steps.append((member, other, r, current, step))
    node = other
print(f"reached {node} at {drop[node]*1e3:.4f} mV in {len(steps)} steps")
for name, value in sorted(share.items(), key=lambda item: -item[1]):
    print(f"  {name:24s} {value*1e3:7.3f} mV")
if "-v" in sys.argv:
    for n0, n1, r, current, step in steps:
        print(f"    {n0:32s} {n1:32s} {r:9.4f} ohm {current*1e3:8.4f} mA {step*1e3:7.4f} mV")
