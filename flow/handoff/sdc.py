"""Hand-off SDC of one mode: the block's own constraints with each port budget tied to a register's clock pin.

The block's constraints count port budgets from the mean clock arrival at its registers through a
sign-off helper. Here each clock's budgets refer instead to the register whose clock arrival lies
nearest that mean at every corner, from the arrivals that the timing model runs wrote.
"""

import re
import statistics
import sys

out_path, sdc_path, mode, arrival_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

# arrivals: clock, pin, arrival in ps; one file a corner
corners = {}
for path in arrival_paths:
    corner = re.search(r"(SS|TT|FF)", path.rsplit("/", 1)[-1]).group(1)
    table = {}
    for line in open(path):
        clock, pin, arrival = line.split()
        table.setdefault(clock, {})[pin] = float(arrival)
    corners[corner] = table
if not corners:
    sys.exit("no arrivals given")


def reference(clock):
    """Clock pin nearest the mean arrival at every corner, and its worst distance from it."""
    means = {}
    pins = None
    for corner, table in corners.items():
        if clock not in table:
            sys.exit(f"no {clock} registers in the {corner} arrivals")
        means[corner] = statistics.fmean(table[clock].values())
        pins = set(table[clock]) if pins is None else pins & set(table[clock])
    best = min(sorted(pins), key=lambda pin: max(abs(corners[c][clock][pin] - means[c]) for c in corners))
    return best, means, max(abs(corners[c][clock][best] - means[c]) for c in corners)


text = open(sdc_path).read()
if "source /opt/signoff/sdc.tcl" not in text:
    sys.exit(f"{sdc_path} no longer sources the sign-off helper; check what this script replaces")
text = re.sub(r"^source /opt/signoff/sdc\.tcl\n", "", text, flags=re.M)

notes = []


def tie(match):
    variable, clock = match.group(1), match.group(2)
    pin, means, distance = reference(clock)
    figures = ", ".join(f"{corner} {mean:.1f}" for corner, mean in sorted(means.items()))
    notes.append(f"# {clock}: {pin}, at most {distance:.1f} ps from the mean arrival ({figures} ps)")
    return f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"


text, count = re.subn(r"^set (\w+) \[at_mean_arrival (\w+)\]$", tie, text, flags=re.M)
if not count or "at_mean_arrival" in text or "mean_clock_arrival" in text:
    sys.exit(f"{sdc_path}: the mean arrival is used in a way this script does not replace")

first_line, rest = text.split("\n", 1)
title = f"# Parula-TSF, {mode} mode, for timing the block as a whole from its final netlists and parasitics (ps, fF)"
rest = rest.lstrip("\n")
clock_end = max(match.end() for match in re.finditer(r"^set_clock_uncertainty .*$", rest, re.M))
lines = [
    title,
    f"# Written by flow/handoff/sdc.py from {sdc_path} and the routed block.",
    "",
    rest[:clock_end],
    "",
    "# built clock trees",
    "set_propagated_clock [all_clocks]",
    "",
    "# reference registers",
    "# Port budgets count from the mean clock arrival at the block's registers. Each clock's budgets",
    "# below refer to the clock pin of the register that lies nearest that mean at every corner:",
    *notes,
    rest[clock_end:].rstrip("\n").lstrip("\n") and "\n" + rest[clock_end:].strip("\n"),
    "",
    "# memories",
    "# The memories have only a typical view, so they take 10% each way at every corner.",
    "set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]",
    "set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]",
]
open(out_path, "w").write("\n".join(lines) + "\n")
for note in notes:
    print(f"{mode}: {note[2:]}")
