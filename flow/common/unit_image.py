#!/usr/bin/env python3
# ============================================================================
# unit_image.py         Top layout picture coloured by unit
# ============================================================================
# Usage: unit_image.py --def TOP.def --lef FILE... --out IMAGE.png [--width PX]
#
# Synthesis flattens the top, so only flops, macros and the cells that the
# flow names itself carry a unit in their instance name. A cell without one
# (a gate named _N_, a remapped gate or a repair buffer) takes the unit of
# the cells it drives, nearest first. Scan pins are not followed, so the
# scan_en tree and the hold buffers on the chains stay with the flow.

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Rules are tried in order, on the name with the u_control level dropped
UNITS = [
    ("decimator",        "#4a7ee8", r"u_decimator\."),
    ("gathers",          "#f58231", r"u_gather"),
    ("capture",          "#3cb44b", r"u_capture\."),
    ("estimator",        "#e6194b", r"u_estimator\."),
    ("profile store",    "#b05be0", r"u_profile_store\."),
    ("output stage",     "#aaffc3", r"u_output_stage\."),
    ("link and arbiter", "#f032e6", r"(u_link|u_coef_arbiter|u_registers)\.|u_control\."),
    ("through-bus",      "#42d4f4", r"u_through_bus\."),
    ("clock and reset",  "#8ba000", r"(u_clock_reset|u_core_clock_mux|u_tx_clock_mux)\."),
]
REPEATERS  = ("repeaters",  "#ffffff", r"(bus|wrap)_repeater_\d+_\d+$")
CLOCK_TREE = ("clock tree", "#ffe119", r"clkbuf_|clkload")
FLOW       = ("flow buffers, no unit", "#8c8c8c", None)
CLASSES    = UNITS + [REPEATERS, CLOCK_TREE, FLOW]

OUTLINE_COLOUR = "#a9c8ff"
TEXT_FONT      = 2
CHAR_WIDTH     = 0.85
LINE_PITCH     = 1.4
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SCAN_PINS = {"SI", "SE"}
SWAPPED_ORIENTS = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


def fail(text):
    sys.stderr.write("unit_image: ERROR " + text + "\n")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                fail(f"macro {name} in {path} has no SIZE or CLASS")
            outputs = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "outputs": outputs,
            }
    return masters


# ----------------------------------------------------------------------------
# DEF components and connections
# ----------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    components = {}
    connections = collections.defaultdict(list)
    section = None
    statement = ""
    net_head = None
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")

    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            statement += " " + line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if not match:
                fail("unplaced or unparsed component: " + statement.strip()[:120])
            statement = ""
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x), float(y), orient)
        else:
            # Only the connections, which come before the first '+'
            if words[0] == "-":
                net_head = line
            elif net_head is not None:
                net_head += line
            else:
                continue
            if "+" in net_head or net_head.rstrip().endswith(";"):
                head = net_head.split("+", 1)[0].split(";", 1)[0]
                net_head = None
                net = head.split()[1]
                for component, terminal in pin.findall(head):
                    if component != "PIN":
                        connections[net].append((component, terminal))
    handle.close()

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components or not connections:
        fail(f"{path} has no placed components or no nets")
    return units, [value / units for value in die], components, connections


# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

def unit_by_name(name):
    flat = plain(name)
    if re.match(REPEATERS[2], flat):
        return REPEATERS[0]
    if re.match(CLOCK_TREE[2], flat):
        return CLOCK_TREE[0]
    inner = flat[len("u_control."):] if flat.startswith("u_control.u_") else flat
    for label, _, pattern in UNITS:
        if re.match(pattern, inner):
            return label
    return None


def assign_units(components, masters, connections):
    unit = {}
    for name in components:
        unit[name] = unit_by_name(name)

    # Driver and loads of each net, scan pins left out
    driven_by = collections.defaultdict(set)
    for net, terminals in connections.items():
        drivers = []
        loads = []
        for component, terminal in terminals:
            if component not in components:
                fail(f"net {net} names unknown component {component}")
            if terminal in masters[components[component][0]]["outputs"]:
                drivers.append(component)
            elif terminal not in SCAN_PINS:
                loads.append(component)
        for driver in drivers:
            for load in loads:
                driven_by[load].add(driver)

    # Backwards from the named cells of real units, one level at a time
    unit_labels = {label for label, _, _ in UNITS}
    frontier = [name for name, label in unit.items() if label in unit_labels]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for load in frontier:
            for driver in driven_by.get(load, ()):
                if unit[driver] is None:
                    votes[driver][unit[load]] += 1
        frontier = []
        for driver, counter in votes.items():
            unit[driver] = counter.most_common(1)[0][0]
            frontier.append(driver)

    for name, label in unit.items():
        if label is None:
            unit[name] = FLOW[0]
    return unit


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def colour(text):
    return int(text.lstrip("#"), 16)


# The viewer marks a text's origin with a dot, so each left-aligned text
# starts on an outline and with a space.
def add_text(shapes, string, x, y, height, rotate=False, centre=False):
    if not centre:
        string = " " + string
    rotation = db.DTrans.R90 if rotate else db.DTrans.R0
    text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)), height, TEXT_FONT)
    if centre:
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
    shapes.insert(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    units, die, components, connections = read_def(args.def_file)
    missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
    if missing:
        fail("no LEF for masters " + " ".join(missing[:10]))

    unit = assign_units(components, masters, connections)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("adcbe_units")
    class_layer = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(CLASSES)}
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    # Standard cells
    counts = collections.Counter()
    blocks = []
    for name, (master_name, x, y, orient) in components.items():
        master = masters[master_name]
        width, height = master["width"], master["height"]
        if orient in SWAPPED_ORIENTS:
            width, height = height, width
        left, bottom = x / units, y / units
        if master["class"].startswith("BLOCK"):
            blocks.append((name, master_name, db.DBox(left, bottom, left + width, bottom + height)))
            continue
        if master["class"].startswith(SKIPPED_CLASSES):
            continue
        label = unit[name]
        counts[label] += 1
        top.shapes(class_layer[label]).insert(db.DBox(left, bottom, left + width, bottom + height))

    # Lanes and macros, outlined and named
    die_box = db.DBox(die[0], die[1], die[2], die[3])
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die_box.left, die_box.bottom),
                                               db.DPoint(die_box.left, die_box.top),
                                               db.DPoint(die_box.right, die_box.top),
                                               db.DPoint(die_box.right, die_box.bottom),
                                               db.DPoint(die_box.left, die_box.bottom)], 0.6))
    for name, master_name, box in blocks:
        frame = db.DPolygon(box.enlarged(-0.3, -0.3))
        top.shapes(outline_layer).insert(db.DPath(list(frame.each_point_hull()) + [frame.point_hull(0)], 0.6))
        if master_name == "adcbe_lane":
            add_text(top.shapes(text_layer), plain(name), box.center().x, box.center().y, 5.0, centre=True)
            continue

        # Macro names run up the macro, one hierarchy level a line. The
        # macro inside its wrapper and the u_control level are left out,
        # or the name of a 64x64 macro would not be legible.
        lines = [level for level in plain(name).split(".")[:-1] if level != "u_control"]
        room = (box.width() - 1.5) / len(lines) / LINE_PITCH
        height = min(4.0, room, (box.height() - 2.0) / (CHAR_WIDTH * max(len(line) + 1 for line in lines)))
        for index, line in enumerate(lines):
            x = box.left + 0.75 + (index * LINE_PITCH + 1.05) * height
            add_text(top.shapes(text_layer), line, x, box.bottom + 0.3, height, rotate=True)

    # Legend below the die, three rows of colour boxes
    columns = 4
    pitch = die_box.width() / columns
    swatch = 5.0
    for index, (label, _, _) in enumerate(CLASSES):
        row, column = divmod(index, columns)
        x = die_box.left + column * pitch + 2.0
        y = die_box.bottom - 12.0 - row * 11.0
        top.shapes(class_layer[label]).insert(db.DBox(x, y, x + swatch, y + swatch))
        top.shapes(outline_layer).insert(db.DPath([db.DPoint(x, y), db.DPoint(x, y + swatch),
                                                   db.DPoint(x + swatch, y + swatch),
                                                   db.DPoint(x + swatch, y), db.DPoint(x, y)], 0.3))
        add_text(top.shapes(text_layer), f"{label} ({counts[label]})", x + swatch, y, 4.5)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", OUTLINE_COLOUR)
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for label, fill, _ in CLASSES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(class_layer[label]).layer}/0@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(fill)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for layer, fill in ((outline_layer, OUTLINE_COLOUR), (text_layer, OUTLINE_COLOUR)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(fill)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    frame = top.dbbox().enlarged(2.0, 2.0)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)

    print(f"unit_image: {sum(counts.values())} cells, {len(blocks)} macros, "
          f"{args.width} x {height} px, {args.out}")
    for label, _, _ in CLASSES:
        print(f"  {label:24s} {counts[label]:7d}")


if __name__ == "__main__":
    main()
