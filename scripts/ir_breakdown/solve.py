"""Node drops of a supply netlist written by write_pg_spice, by preconditioned conjugate gradients."""
import sys
import numpy as np

path, out = sys.argv[1], sys.argv[2]
steps = int(sys.argv[3]) if len(sys.argv) > 3 else 20000
names = {}
def index(name):
    if name not in names:
        names[name] = len(names)
    return names[name]

a, b, g = [], [], []
sink_list, fixed_list = [], []
for line in open(path):
    if line.startswith("R"):
        _, n0, n1, value = line.split()
        a.append(index(n0)); b.append(index(n1)); g.append(1.0 / float(value[2:]))
    elif line.startswith("I"):
        _, n0, _, _, amps = line.split()
        sink_list.append((index(n0), float(amps)))
    elif line.startswith("V"):
        _, n0, _, _, volts = line.split()
        fixed_list.append(index(n0))
n = len(names)
a = np.array(a); b = np.array(b); g = np.array(g)
first, second = a.copy(), b.copy()

# join nodes across near-zero resistors (1 mohm ties), which only slow the solver down
parent = list(range(n))
def root(i):
    while parent[i] != i:
        parent[i] = parent[parent[i]]
        i = parent[i]
    return i
for i in np.nonzero(g > 100.0)[0]:
    ra, rb = root(int(a[i])), root(int(b[i]))
    if ra != rb:
        parent[max(ra, rb)] = min(ra, rb)
group = np.array([root(i) for i in range(n)])
keep = g <= 100.0
a, b, g = group[a[keep]], group[b[keep]], g[keep]
first, second = first[keep], second[keep]
loop = a != b
a, b, g = a[loop], b[loop], g[loop]
first, second = first[loop], second[loop]
rhs = np.zeros(n)
for node, amps in sink_list:
    rhs[group[node]] += amps
free = np.ones(n, bool)
free[group[fixed_list]] = False
live = np.zeros(n, bool); live[a] = True; live[b] = True
free &= live
print(f"{n} nodes, {live.sum()} after joining, {len(g)} resistors, {rhs.sum()*1e3:.3f} mA", flush=True)

diag = np.bincount(a, g, n) + np.bincount(b, g, n)
diag[diag == 0] = 1.0
def apply(x):
    y = diag * x - np.bincount(a, g * x[b], n) - np.bincount(b, g * x[a], n)
    return np.where(free, y, 0.0)

def solve(rhs):
    x = np.zeros(n)
    r = np.where(free, rhs, 0.0)
    precondition = np.where(free, 1.0 / diag, 0.0)
    z = precondition * r
    p = z.copy()
    rz = r @ z
    norm = np.sqrt(r @ r)
    for step in range(steps):
        q = apply(p)
        alpha = rz / (p @ q)
        x += alpha * p
        r -= alpha * q
        residual = np.sqrt(r @ r) / norm
        if step % 500 == 0:
            print(step, residual, x.max(), flush=True)
        if residual < 1e-7:
            break
        z = precondition * r
        rz_new = r @ z
        p = z + (rz_new / rz) * p
        rz = rz_new
    print("steps", step, "residual", residual, "worst drop", x.max(), flush=True)
    return x

x = solve(rhs)
with open(out, "w") as handle:
    handle.write("node,drop_v\n")
    for name, i in names.items():
        handle.write(f"{name},{x[group[i]]:.7e}\n")

# exact share of each resistor in the worst instance node's drop: g * dx * dy, with dy from 1 A at that node
names_by_index = list(names)
worst_name = max((name for name in names if name.startswith("ITerm")), key=lambda name: x[group[names[name]]])
target = group[names[worst_name]]
unit = np.zeros(n); unit[target] = 1.0
y = solve(unit)
share = g * (x[a] - x[b]) * (y[a] - y[b])
print(f"worst {worst_name} {x[target]*1e3:.4f} mV, shares add to {share.sum()*1e3:.4f} mV", flush=True)
with open(out.replace(".csv", ".share.csv"), "w") as handle:
    handle.write("node0,node1,ohm,share_v\n")
    for i in np.nonzero(np.abs(share) > 1e-9)[0]:
        handle.write(f"{names_by_index[first[i]]},{names_by_index[second[i]]},{1.0 / g[i]:.5e},{share[i]:.5e}\n")
