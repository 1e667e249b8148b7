#!/usr/bin/env python3
"""Spare cells taken by each B0 change, against the limit of 30 per change"""
import re
import sys

LIMIT = 30
CHANGES = ("change1", "change2")


def main():
    if len(sys.argv) != 2:
        print("usage: check_b0_spares.py SPARE_REPORT")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print("check_b0_spares: %s" % error)
        return 1

    counts = {}
    listed = {}
    for line in lines:
        match = re.match(r"^(change\d+) gates (\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^(change\d+) (spare_\S+) (\S+)", line)
        if match:
            listed.setdefault(match.group(1), set()).add(match.group(2))

    failed = 0
    for change in CHANGES:
        if change not in counts:
            print("check_b0_spares: %s: no count in the report" % change)
            failed += 1
            continue
        # The count is the script's own; the list of cells must agree with it.
        cells = len(listed.get(change, ()))
        status = "ok" if counts[change] <= LIMIT and cells == counts[change] else "FAIL"
        print("%s: %d spare cells (%d listed), at most %d: %s" % (change, counts[change], cells, LIMIT, status))
        if status != "ok":
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
