#!/usr/bin/env python3
# ============================================================================
# route_overflow.py     Overflow of a step's first global route
# ============================================================================
# Usage: route_overflow.py STEP_LOG
#
# Prints the tracks over the adjusted capacity at the end of the first
# global route of a global-route step's log: the last figure of the Total
# row of the router's first final congestion table (OpenROAD's format,
# "Layer Resource Demand Usage (%) Max H / Max V / Total Congestion"). The
# router writes its congestion report file only where that figure is above
# zero, so a route without overflow is read here. Exits 1 on a missing log,
# a missing table or an unparsed Total row.

import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")


def first_overflow(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path}: {error}")
    for index, line in enumerate(lines):
        if "Final congestion report" in line:
            for row in lines[index + 1:index + 20]:
                if row.startswith("Total"):
                    match = TOTAL.match(row)
                    if not match:
                        raise SystemExit(f"FAIL  {path}: unparsed Total row '{row}'")
                    return int(match.group(1))
            raise SystemExit(f"FAIL  {path}: a congestion table without a Total row")
    raise SystemExit(f"FAIL  {path}: no final congestion table")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("FAIL  usage: route_overflow.py STEP_LOG")
    print(first_overflow(sys.argv[1]))
