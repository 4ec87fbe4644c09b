"""Table of port timing from the block's Liberty against flat timing, from the comparison runs."""

import sys

work, corners = sys.argv[1], sys.argv[2:]
drives = ("cell", "ideal")
# A model may be optimistic against flat timing by at most 5 ps at any compared port, with either
# drive. Pessimism costs the chip margin but hides no miss, so it is allowed up to 10 ps.
limit = {"unsafe": 5.0, "safe": 10.0}
# A Liberty figure above flat timing is on the safe side for these, below it for the others.
safe_above = {"setup", "hold", "late"}
edges = (("west", ("hit_", "xing_")), ("east", ("seg_",)), ("south", ("s_axi_", "axi_rst_n", "rst_n")))


def edge_of(port):
    return next(name for name, prefixes in edges if port.startswith(prefixes))


def read(side, corner, drive):
    path = f"{work}/compare_{side}_{corner}_{drive}.txt"
    with open(path) as lines:
        found = {line.split()[0]: line.split()[1:] for line in lines if line.strip()}
    if not found:
        sys.exit(f"{path} has no ports")
    return found


rows = []
pathless = set()
failures = []
worst = {drive: 0.0 for drive in drives}
for corner in corners:
    runs = {(side, drive): read(side, corner, drive) for side in ("flat", "model") for drive in drives}
    ports = list(runs["flat", "cell"])
    if any(set(run) != set(ports) for run in runs.values()):
        sys.exit(f"the runs at {corner} compare different ports")
    for port in ports:
        clock, kinds = runs["flat", "cell"][port][:2]
        for index, kind in enumerate(kinds.split("/")):
            texts = {key: run[port][2 + index] for key, run in runs.items()}
            if "none" in texts.values():
                if set(texts.values()) != {"none"}:
                    failures.append(f"{corner} {port} {kind}: a path on one side only {texts}")
                else:
                    pathless.add(port)
                continue
            figures = {key: float(text) for key, text in texts.items()}
            difference = {drive: figures["model", drive] - figures["flat", drive] for drive in drives}
            side = "safe" if (difference["cell"] >= 0) == (kind in safe_above) else "unsafe"
            for drive in drives:
                drive_side = "safe" if (difference[drive] >= 0) == (kind in safe_above) else "unsafe"
                worst[drive] = max(worst[drive], abs(difference[drive]))
                if abs(difference[drive]) > limit[drive_side]:
                    failures.append(f"{corner} {port} {kind}: {difference[drive]:+.1f} ps with the {drive} drive, "
                                    f"{drive_side} side, over {limit[drive_side]:.1f} ps")
            rows.append((corner, port, clock, kind, figures["flat", "cell"], figures["model", "cell"],
                         difference["cell"], side, difference["ideal"], difference["cell"] - difference["ideal"]))

print("BUFx4 at the inputs (the difference at a 20 ps transition instead, and the rest, which the port nets' RC makes)")
print(f"{'corner':6} {'port':18} {'clock':8} {'figure':7} {'flat ps':>9} {'Liberty ps':>10} {'difference':>10} "
      f"{'side':6} {'at 20 ps':>8} {'port net':>8}")
for corner, port, clock, kind, flat, model, difference, side, ideal, net in rows:
    print(f"{corner:6} {port:18} {clock:8} {kind:7} {flat:9.1f} {model:10.1f} {difference:+10.1f} "
          f"{side:6} {ideal:+8.1f} {net:+8.1f}")

print("\nLargest difference of each edge and figure, with a BUFx4 (port), and at a 20 ps transition")
for corner in corners:
    for edge, _ in edges:
        for kind in ("setup", "hold", "late", "early"):
            chosen = [row for row in rows if row[0] == corner and row[3] == kind and edge_of(row[1]) == edge]
            if not chosen:
                continue
            cell = max(chosen, key=lambda row: abs(row[6]))
            ideal = max(chosen, key=lambda row: abs(row[8]))
            print(f"{corner:6} {edge:6} {kind:6} {len(chosen):4} ports  {cell[6]:+6.1f} {cell[7]:6} ({cell[1]})"
                  f"  {ideal[8]:+6.1f} ({ideal[1]})")

for failure in failures:
    print(f"FAIL {failure}")
verdict = "PASS" if not failures else "FAIL"
print(f"{verdict} compare: largest difference {worst['cell']:.1f} ps with a BUFx4 and {worst['ideal']:.1f} ps "
      f"at a 20 ps transition, over {len(rows)} figures each, limits {limit['unsafe']:.1f} ps optimistic "
      f"and {limit['safe']:.1f} ps pessimistic; "
      f"no path on either side at {', '.join(sorted(pathless)) or 'no port'}")
