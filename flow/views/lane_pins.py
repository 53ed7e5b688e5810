#!/usr/bin/env python3
# ============================================================================
# lane_pins.py          Lane pin order table from the lane LEF
# ============================================================================
# Usage: lane_pins.py write LEF RST
#        lane_pins.py check LEF RST      (LEF may be - for standard input)
#
# check exits 1 and names every difference where the table and the LEF
# disagree, and 2 where it can't read either of them.

import argparse
import re
import sys
import textwrap
from decimal import Decimal

MACRO = "adcbe_lane"
EDGE_ORDER = "SENW"
EDGE_NAMES = {"S": "south", "E": "east", "N": "north", "W": "west"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

SIZE_LINE = re.compile(r"is (\S+) um wide and (\S+) um tall")
SIGNAL_ROW = re.compile(r"^``(\S+)``\s+([NSEW])\s+(\S+)\s+(\S+)\s+(input|output|inout)\s*$")
SUPPLY_ROW = re.compile(r"^``(\S+)``\s+(power|ground)\s+(\S+)\s+([xy])\s+(\d+)\s+(\S.*?)\s*$")


class InputError(Exception):
    pass


def number(value):
    """Microns as text, with at least three decimals and no loss."""
    text = format(value.normalize(), "f")
    whole, _, fraction = text.partition(".")
    return whole + "." + fraction.ljust(3, "0")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(stream):
    """Outline and pins of the lane macro: {name: {direction, use, shapes}}."""
    size = None
    pins = {}
    in_macro = False
    pin = None
    layer = None
    for line in stream:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == MACRO
            continue
        if not in_macro:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == MACRO:
            break
        if words[0] == "SIZE" and pin is None:
            size = (Decimal(words[1]), Decimal(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pin["shapes"].append((layer, tuple(Decimal(word) for word in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
    if size is None:
        raise InputError(f"no MACRO {MACRO} with a SIZE in the LEF")
    if not pins:
        raise InputError(f"MACRO {MACRO} has no pins")
    return size, pins


def edge_of(rect, size):
    """Edge that a pin shape touches, and its centre along that edge."""
    x1, y1, x2, y2 = rect
    width, height = size
    if y1 == 0:
        return "S", (x1 + x2) / 2
    if y2 == height:
        return "N", (x1 + x2) / 2
    if x1 == 0:
        return "W", (y1 + y2) / 2
    if x2 == width:
        return "E", (y1 + y2) / 2
    return None, None


def pin_rows(size, pins):
    """Signal rows (name, edge, layer, offset, direction) and supply rows."""
    signals = []
    supplies = []
    for name, pin in pins.items():
        direction = DIRECTIONS.get(pin["direction"])
        if direction is None:
            raise InputError(f"pin {name} has no known DIRECTION")
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            upright = all(rect[3] - rect[1] > rect[2] - rect[0] for _, rect in pin["shapes"])
            axis = "x" if upright else "y"
            centres = sorted((rect[0] + rect[2]) / 2 if upright else (rect[1] + rect[3]) / 2
                             for _, rect in pin["shapes"])
            supplies.append((name, pin["use"].lower(), " ".join(layers), axis,
                             str(len(centres)), " ".join(number(centre) for centre in centres)))
            continue
        placed = []
        for layer, rect in pin["shapes"]:
            edge, offset = edge_of(rect, size)
            if edge is not None:
                placed.append((edge, layer, offset))
        if len(placed) != 1:
            raise InputError(f"pin {name} has {len(placed)} shapes on the outline, not one")
        edge, layer, offset = placed[0]
        signals.append((name, edge, layer, number(offset), direction))
    signals.sort(key=lambda row: (EDGE_ORDER.index(row[1]), Decimal(row[3]), row[0]))
    supplies.sort()
    return signals, supplies


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_document(size, signals, supplies, path):
    counts = {edge: sum(1 for row in signals if row[1] == edge) for edge in EDGE_ORDER}
    edge_parts = [f"{counts[edge]} on the {EDGE_NAMES[edge]}" for edge in EDGE_ORDER]
    edge_text = ", ".join(edge_parts[:-1]) + " and " + edge_parts[-1]
    outline = textwrap.wrap(
        f"The lane ``{MACRO}`` is {number(size[0])} um wide and {number(size[1])} um tall. "
        f"It has {len(signals)} signal pins, {edge_text} edge, and "
        f"{len(supplies)} supply pins.", 79)
    lines = [
        ".. " + "=" * 76,
        ".. lane_pins.rst       Lane pin order, generated by flow/views/lane_pins.py",
        ".. " + "=" * 76,
        ".. Written from the lane LEF by 'make lane-pins', after 'make views'.",
        ".. 'make lane-pins-check' compares it with the LEF of the current build.",
        "",
        "==============",
        "Lane Pin Order",
        "==============",
        "",
        *outline,
        "",
        "1. Signal Pins",
        "==============",
        "",
        "The table gives every signal pin, one row for each bit. The offset is the",
        "centre of the pin shape along its edge, measured from the lane's lower-left",
        "corner: x on the north and south edges, y on the east and west edges. Rows",
        "are sorted by edge (south, east, north, west) and then by offset.",
        "",
    ]
    lines += table(["Pin", "Edge", "Layer", "Offset (um)", "Direction"],
                   [(f"``{row[0]}``",) + row[1:] for row in signals])
    lines += [
        "",
        "2. Supply Pins",
        "==============",
        "",
        "The supply pins are stripes across the whole lane and have no edge. The table",
        "gives the axis along which the stripes are spaced and the centre of each stripe",
        "on that axis, from the lower-left corner.",
        "",
    ]
    lines += table(["Pin", "Use", "Layer", "Axis", "Stripes", "Centres (um)"],
                   [(f"``{row[0]}``",) + row[1:] for row in supplies])
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_document(path):
    size = None
    signals = {}
    supplies = {}
    with open(path) as stream:
        for line in stream:
            match = SIZE_LINE.search(line)
            if match and size is None:
                size = (match.group(1), match.group(2))
            match = SIGNAL_ROW.match(line)
            if match:
                signals[match.group(1)] = match.groups()[1:]
                continue
            match = SUPPLY_ROW.match(line)
            if match:
                supplies[match.group(1)] = match.groups()[1:]
    if size is None or not signals:
        raise InputError(f"{path} holds no outline sentence or no signal rows")
    return size, signals, supplies


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def compare(kind, fields, table_rows, lef_rows):
    differences = []
    for name in sorted(set(table_rows) | set(lef_rows)):
        if name not in lef_rows:
            differences.append(f"{kind} pin {name}: in the table, not in the LEF")
        elif name not in table_rows:
            differences.append(f"{kind} pin {name}: in the LEF, not in the table")
        else:
            for field, listed, found in zip(fields, table_rows[name], lef_rows[name]):
                if listed != found:
                    differences.append(f"{kind} pin {name}: {field} {listed} in the table, {found} in the LEF")
    return differences


def check(size, signals, supplies, document):
    listed_size, listed_signals, listed_supplies = read_document(document)
    differences = []
    found_size = (number(size[0]), number(size[1]))
    if listed_size != found_size:
        differences.append(f"outline: {listed_size[0]} x {listed_size[1]} um in the table, "
                           f"{found_size[0]} x {found_size[1]} um in the LEF")
    differences += compare("signal", ("edge", "layer", "offset", "direction"), listed_signals,
                           {row[0]: row[1:] for row in signals})
    differences += compare("supply", ("use", "layer", "axis", "stripes", "centres"), listed_supplies,
                           {row[0]: row[1:] for row in supplies})
    return differences


def main():
    parser = argparse.ArgumentParser(description="Lane pin order table")
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("lef")
    parser.add_argument("document")
    args = parser.parse_args()

    try:
        if args.lef == "-":
            size, pins = read_lef(sys.stdin)
        else:
            with open(args.lef) as stream:
                size, pins = read_lef(stream)
        signals, supplies = pin_rows(size, pins)
        if args.action == "write":
            write_document(size, signals, supplies, args.document)
            print(f"lane_pins: wrote {len(signals)} signal and {len(supplies)} supply pins to {args.document}")
            return 0
        differences = check(size, signals, supplies, args.document)
    except (OSError, InputError) as error:
        print(f"lane_pins: ERROR {error}", file=sys.stderr)
        return 2

    for line in differences:
        print(f"lane_pins: DIFF {line}")
    lef_name = "the LEF on standard input" if args.lef == "-" else args.lef
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"FAIL  lane pin order: {count} between {args.document} and {lef_name}")
        return 1
    print(f"pass  lane pin order: {len(signals)} signal and {len(supplies)} supply pins of {lef_name} "
          f"agree with {args.document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
