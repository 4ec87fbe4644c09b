#!/usr/bin/env python3
"""Partition port budgets of the integration notes, one line a port and mode:
LEVEL PORT DIRECTION MODE MAX_PS MIN_PS."""
import re
import sys

LEVELS = ("tsf_aligner", "tsf_slice")


def list_tables(text):
    """Each list-table as (title, rows), a row being its list of cell texts."""
    tables = []
    for match in re.finditer(r"^\.\. list-table::(.*)\n((?:[ \t]*:.*\n)*)\n((?:(?:   .*)?\n)+)", text, re.MULTILINE):
        rows = []
        for line in match.group(3).splitlines():
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") or line.rstrip() == "     -":
                rows[-1].append(line[7:].strip())
            elif line.strip() and rows:
                rows[-1][-1] += " " + line.strip()
        tables.append((match.group(1).strip(), rows))
    return tables


def main(path):
    text = open(path).read()
    lines = []
    for title, rows in list_tables(text):
        level = re.match(r"``(\w+)``", title)
        if not level or level.group(1) not in LEVELS:
            continue
        level = level.group(1)
        header, *body = rows
        if header[:4] != ["port", "dir", "clock", "budget, max / min (ps)"]:
            print(f"ERROR the table of {level} has the columns {header}")
            return 1
        for row in body:
            ports = re.findall(r"``(\w+)``", row[0])
            direction = {"in": "input", "out": "output", "in, in, out": None}.get(row[1], "unknown")
            if not row[3]:
                for port in ports:
                    lines.append(f"{level} {port} {row[1]} none - -")
                continue
            budget = re.fullmatch(r"(input|output) ([\d,]+) / (-?[\d,]+)", row[3])
            if not ports or not budget or direction == "unknown":
                print(f"ERROR cannot read the {level} row {row[:4]}")
                return 1
            mode = "shift" if "shift" in row[2] else "func"
            maximum, minimum = (value.replace(",", "") for value in budget.group(2, 3))
            for port in ports:
                lines.append(f"{level} {port} {budget.group(1)} {mode} {maximum} {minimum}")

    # In func the scan ports take the spine budgets that the notes give in a sentence
    spine = re.search(r"take the spine budgets \(input (\d+), output (\d+)\)", text)
    if not spine:
        print("ERROR the notes give no spine budgets for the scan ports in func")
        return 1
    for level in LEVELS:
        lines.append(f"{level} scan_in input func {spine.group(1)} 0")
        lines.append(f"{level} scan_out output func {spine.group(2)} 0")
        lines.append(f"{level} scan_en input func case -")

    found = {line.split()[0] for line in lines}
    if found != set(LEVELS):
        print(f"ERROR budget tables found for {sorted(found)}, wanted {list(LEVELS)}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "doc/integration.rst"))
