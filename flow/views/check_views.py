#!/usr/bin/env python3
# ============================================================================
# check_views.py        Checks of the hand-off views of one level
# ============================================================================
# Usage: check_views.py gds GDS TOP [--holds CELL] [--no-layout NAMES] [--same CELL=GDS]
#        check_views.py clock_to_output SS.lib FF.lib
#        check_views.py spef SS.spef FF.spef
#        check_views.py sdc HANDOFF.sdc PROJECT.sdc [--forbid TEXT ...]
#        check_views.py slack PROJECT.txt HANDOFF.txt
#
# Each prints pass or FAIL lines and exits 1 on a failure.

import argparse
import re
import statistics
import sys

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'pass' if passed else 'FAIL'}  {text}")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's SRAM macros come as LEF and Liberty only. Their cells stay empty
# in every merged GDS, and they are named on the command line so that any
# other empty cell still fails.

def cell_signature(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    return str(cell.dbbox()), shapes, cell.child_instances()


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [args.top], f"{args.gds}: top cell {', '.join(tops)}")

    names = {cell.name for cell in layout.each_cell()}
    for cell_name in args.holds:
        report(cell_name in names, f"{args.gds}: holds cell {cell_name}")

    no_layout = set(args.no_layout.replace(",", " ").split())
    empty = []
    for cell in layout.each_cell():
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_instances() == 0:
            empty.append(cell.name)
    unexpected = sorted(set(empty) - no_layout)
    report(not unexpected, f"{args.gds}: {layout.cells()} cells, empty: {', '.join(unexpected) or 'none'}")
    waived = sorted(set(empty) & no_layout)
    if waived:
        print(f"note  {args.gds}: empty because the kit has no layout for them: {', '.join(waived)}")

    for pair in args.same:
        cell_name, _, other_path = pair.partition("=")
        other = db.Layout()
        other.read(other_path)
        here = layout.cell(cell_name)
        there = other.cell(cell_name)
        report(here is not None and there is not None and cell_signature(layout, here) == cell_signature(other, there),
               f"{args.gds}: cell {cell_name} equals that of {other_path} (outline, shapes by layer, instances)")

    box = layout.top_cell().dbbox()
    print(f"size  {args.top}: {box.width():.3f} x {box.height():.3f} um")


# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

def clock_arcs(path):
    """{output pin: late clock-to-output at the table's first entry, in ps}."""
    arcs = {}
    pin = None
    direction = None
    timing = None
    depth = 0
    timing_depth = None
    table = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
            if match:
                pin = match.group(1)
                direction = None
            match = re.match(r"direction\s*:\s*(\w+)", text)
            if match and pin is not None:
                direction = match.group(1)
            if text.startswith("timing()"):
                timing = {"type": None, "late": True, "values": []}
                timing_depth = depth
            elif timing is not None:
                match = re.match(r"timing_type\s*:\s*(\w+)", text)
                if match:
                    timing["type"] = match.group(1)
                if text.startswith("sdf_cond"):
                    timing["late"] = False
                match = re.match(r"(cell_rise|cell_fall)\b", text)
                if match:
                    table = match.group(1)
                match = re.match(r'values\("\s*([-0-9.eE+]+)', text)
                if match and table is not None:
                    timing["values"].append(float(match.group(1)))
                    table = None
            depth += text.count("{") - text.count("}")
            if timing is not None and depth <= timing_depth:
                if (direction == "output" and timing["late"] and timing["values"]
                        and timing["type"] in ("rising_edge", "falling_edge")):
                    arcs[pin] = max(arcs.get(pin, float("-inf")), max(timing["values"]))
                timing = None
    return arcs


def check_clock_to_output(args):
    slow = clock_arcs(args.slow)
    fast = clock_arcs(args.fast)
    report(bool(slow) and set(slow) == set(fast),
           f"clock-to-output arcs: {len(slow)} outputs in {args.slow}, {len(fast)} in {args.fast}")
    common = sorted(set(slow) & set(fast))
    if not common:
        return
    slower = [pin for pin in common if fast[pin] >= slow[pin]]
    print(f"{'':6}{'':12}{'min':>9}{'median':>9}{'max':>9}   (ps, least slew and load)")
    for label, arcs in (("SS", slow), ("FF", fast)):
        values = [arcs[pin] for pin in common]
        print(f"{'':6}{label:12}{min(values):9.1f}{statistics.median(values):9.1f}{max(values):9.1f}")
    ratios = [fast[pin] / slow[pin] for pin in common]
    print(f"{'':6}{'FF / SS':12}{min(ratios):9.2f}{statistics.median(ratios):9.2f}{max(ratios):9.2f}")
    report(not slower, f"FF clock-to-output below SS on {len(common) - len(slower)} of {len(common)} outputs"
           + (f", not on {', '.join(slower[:5])}" if slower else ""))


# ----------------------------------------------------------------------------
# Parasitics of the two corners
# ----------------------------------------------------------------------------
# Internal node numbers and the order of a net's entries follow the
# libraries loaded, so each net is compared by its totals.

def net_totals(path):
    """{net: [total capacitance, sum of capacitances, sum of resistances]}."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if re.fullmatch(r"\*[A-Z_]+", words[0]):
                section = words[0]
                if section == "*D_NET":
                    net = names.get(words[1], words[1])
                    nets[net] = [float(words[2]), 0.0, 0.0]
                elif section == "*END":
                    net = None
                continue
            if section == "*NAME_MAP":
                names["*" + words[0].lstrip("*")] = words[1]
            elif net is not None and section in ("*CAP", "*RES"):
                nets[net][1 if section == "*CAP" else 2] += float(words[-1])
    return nets


def check_spef(args):
    first = net_totals(args.first)
    second = net_totals(args.second)
    report(bool(first) and set(first) == set(second),
           f"parasitics: {len(first)} nets in {args.first}, {len(second)} in {args.second}")
    worst = [0.0, 0.0, 0.0]
    for net in set(first) & set(second):
        for index, (one, other) in enumerate(zip(first[net], second[net])):
            difference = abs(one - other) / max(abs(one), abs(other), 1e-12)
            worst[index] = max(worst[index], difference)
    report(max(worst[:2]) <= 1e-4, f"parasitics: largest relative difference of a net's capacitance "
           f"{max(worst[:2]):.1e} (at most 1e-4)")
    print(f"note  parasitics: largest relative difference of a net's summed resistance {worst[2]:.1e}")


# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

CASE = re.compile(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]")
PATH = re.compile(r"(?:^|[\s{\"'\[])(/[\w.+-]+/[\w./+-]*)")


def check_sdc(args):
    with open(args.handoff) as stream:
        lines = stream.read().splitlines()
    with open(args.project) as stream:
        project = stream.read()

    sourced = [number for number, line in enumerate(lines, 1) if re.match(r"\s*source\s", line)]
    report(not sourced, f"{args.handoff}: no source command" +
           (f", found on lines {sourced[:5]}" if sourced else ""))

    paths = []
    for number, line in enumerate(lines, 1):
        found = PATH.findall(line) + [text for text in args.forbid if text and text in line]
        paths += [f"line {number}: {text}" for text in found]
    report(not paths, f"{args.handoff}: no path of the build machine" +
           (f", found {'; '.join(paths[:5])}" if paths else ""))

    references = sum(1 for line in lines if "-reference_pin" in line)
    print(f"note  {args.handoff}: {references} port delays with a reference pin")

    written = {(value, port) for value, port in CASE.findall("\n".join(lines))}
    wanted = {(value, port) for value, port in CASE.findall(project)}
    missing = sorted(wanted - written)
    report(bool(wanted) and not missing,
           f"{args.handoff}: case analysis {', '.join(f'{port}={value}' for value, port in sorted(wanted))}"
           + (f", missing {missing}" if missing else ""))


# ----------------------------------------------------------------------------
# Slack of the hand-off SDC against the project SDC
# ----------------------------------------------------------------------------

def read_slack(path):
    with open(path) as stream:
        words = " ".join(line for line in stream if not line.startswith("#")).split()
    values = dict(zip(words[1::2], words[2::2]))
    return float(values["setup"]), float(values["hold"])


def check_slack(args):
    project = read_slack(args.project)
    handoff = read_slack(args.handoff)
    for index, check in enumerate(("setup", "hold")):
        difference = abs(project[index] - handoff[index])
        report(difference <= 1.0, f"{args.label} worst {check}: project SDC {project[index]:.2f} ps, "
               f"hand-off SDC {handoff[index]:.2f} ps, apart {difference:.3f} ps (at most 1)")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("top")
    gds.add_argument("--holds", action="append", default=[])
    gds.add_argument("--no-layout", default="")
    gds.add_argument("--same", action="append", default=[])

    timing = commands.add_parser("clock_to_output")
    timing.add_argument("slow")
    timing.add_argument("fast")

    sdc = commands.add_parser("sdc")
    sdc.add_argument("handoff")
    sdc.add_argument("project")
    sdc.add_argument("--forbid", action="append", default=[])

    spef = commands.add_parser("spef")
    spef.add_argument("first")
    spef.add_argument("second")

    slack = commands.add_parser("slack")
    slack.add_argument("project")
    slack.add_argument("handoff")
    slack.add_argument("--label", default="")

    args = parser.parse_args()
    try:
        {"gds": check_gds, "clock_to_output": check_clock_to_output,
         "spef": check_spef, "sdc": check_sdc, "slack": check_slack}[args.command](args)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"FAIL  {args.command}: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
