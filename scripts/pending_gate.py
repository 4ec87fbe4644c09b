#!/usr/bin/env python3
"""Verdicts of the project's own checks against the pending list of sign-off.

Each check prints 'PASS name: detail' or 'FAIL name: detail' lines and a closing PASSED or
FAILED line. A failure whose key (LABEL/name) stands in signoff/pending is open, any other
fails the gate, and so does a log that is missing or has no closing line. A key on the list
may hold * for any run of characters."""
import argparse
import fnmatch
import os
import re
import sys

verdict_line = re.compile(r"^(PASS|FAIL) (\S+?): (.*)$")
closing_line = re.compile(r"^(PASSED|FAILED)\b")


def pending_rows(path):
    """Rows of the pending list whose key has no colon: the project's own misses."""
    rows = {}
    if os.path.isfile(path):
        for line in open(path):
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="LABEL=LOG, or =LOG for keys without a label")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    passed, open_items, failed = 0, [], []
    for entry in args.logs:
        label, path = entry.split("=", 1)
        prefix = f"{label}/" if label else ""
        if not os.path.isfile(path):
            failed.append((f"{label or path}", f"not run: no log {path}"))
            continue
        closed = False
        for line in open(path, errors="replace"):
            if closing_line.match(line):
                closed = True
            match = verdict_line.match(line.rstrip("\n"))
            if not match:
                continue
            key = prefix + match.group(2)
            if match.group(1) == "PASS":
                passed += 1
            elif listed := next((row for row in rows if fnmatch.fnmatchcase(key, row)), None):
                open_items.append((key, match.group(3), rows[listed]))
            else:
                failed.append((key, match.group(3)))
        if not closed:
            failed.append((f"{label or path}", f"not run to its end, {path} has no closing line"))

    for key, detail, reason in open_items:
        print(f"OPEN {key}: {detail} (pending: {reason})")
    for key, detail in failed:
        print(f"FAIL {key}: {detail}")
    print(f"gate: {passed} items passed, {len(open_items)} open on the pending list, {len(failed)} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
