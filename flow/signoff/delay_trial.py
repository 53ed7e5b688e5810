#!/usr/bin/env python3
# ============================================================================
# delay_trial.py        Table of the ck_tx delay count trial
# ============================================================================
# Usage: delay_trial.py TRIAL_DIR COUNT...
#
# Reads, for each count, the folder TRIAL_DIR/delayN written by
# 'make top-delay-trial': the scan_clk arrivals in shift mode at SS and FF
# (shift_SS.txt, shift_FF.txt), the worst bus setup slack in the functional
# mode at SS (func_SS.txt), the buffer classes of the global-route stage
# (buffer_classes.txt) and the log of the global-route step (5_1_grt.log),
# whose first congestion table gives the overflow of the first global
# route (route_overflow.py). It prints one row a count: the bus
# registers' mean arrival against the other top registers' at SS and FF,
# the spread over both sets at SS and FF, the through-bus hold buffers, the
# bus setup slack at SS and the overflow. It stops with exit code 1 on a
# missing file, a line it can't parse or a missing figure.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from route_overflow import first_overflow  # noqa: E402


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


ARRIVAL = re.compile(r"^arrival (bus|top) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
SETUP = re.compile(r"^setup bus (-?[\d.]+) (\S+)$")


def arrivals(path):
    found = {}
    for line in read(path).splitlines():
        match = ARRIVAL.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        found[match.group(1)] = [float(value) for value in match.group(3, 4, 5)]
    for name in ("bus", "top"):
        if name not in found:
            fail(f"{path}: no {name} arrival")
    return found


def setup(path):
    lines = read(path).splitlines()
    if len(lines) != 1 or not SETUP.match(lines[0]):
        fail(f"{path}: no setup line")
    return float(SETUP.match(lines[0]).group(1))


def bus_hold(path):
    text = read(path)
    section = text.split("at the grt stage")
    if len(section) != 2:
        fail(f"{path}: no grt stage section")
    header = None
    for line in section[1].splitlines():
        words = line.split()
        if words[:1] == ["class"]:
            header = words
        elif header and line.startswith("through-bus"):
            values = line[len("through-bus"):].split()
            if len(values) != len(header) - 1:
                fail(f"{path}: unparsed through-bus line")
            return int(values[header.index("hold") - 1])
    fail(f"{path}: no through-bus line in the grt stage")


def main():
    if len(sys.argv) < 3:
        fail("usage: delay_trial.py TRIAL_DIR COUNT...")
    folder, counts = sys.argv[1], sys.argv[2:]
    rows = []
    for count in counts:
        here = os.path.join(folder, f"delay{count}")
        ss = arrivals(os.path.join(here, "shift_SS.txt"))
        ff = arrivals(os.path.join(here, "shift_FF.txt"))
        rows.append((
            count,
            ss["bus"][0] - ss["top"][0],
            ff["bus"][0] - ff["top"][0],
            max(ss["bus"][2], ss["top"][2]) - min(ss["bus"][1], ss["top"][1]),
            max(ff["bus"][2], ff["top"][2]) - min(ff["bus"][1], ff["top"][1]),
            bus_hold(os.path.join(here, "buffer_classes.txt")),
            setup(os.path.join(here, "func_SS.txt")),
            first_overflow(os.path.join(here, "5_1_grt.log")),
        ))
    print("count  bus-top SS  bus-top FF  spread SS  spread FF  bus hold  bus setup SS  overflow")
    for row in rows:
        print("%5s  %10.1f  %10.1f  %9.1f  %9.1f  %8d  %12.1f  %8d" % row)


if __name__ == "__main__":
    main()
