#!/usr/bin/env python3
# ============================================================================
# congestion_image.py   Global-route congestion map of the top
# ============================================================================
# Usage: congestion_image.py --def TOP.def --lef FILE... --report RPT
#                            --out IMAGE.png [--width PX]
#
# The report is the global router's congestion file: one entry a gcell edge
# set that exceeds its adjusted capacity, with its box, direction and the
# tracks by which usage exceeds that capacity (the report's congestion). Each gcell is drawn in the colour
# of its summed excess over both directions, over the outlines of the lanes
# and macros. The script stops with exit code 1 on an entry that it can't
# parse or an empty report.

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_image import add_text, colour, fail, plain, read_def, read_lefs  # noqa: E402

# ----------------------------------------------------------------------------
# Levels and colours
# ----------------------------------------------------------------------------

LEVELS = [
    ("1 track over",     "#ffe119", 1),
    ("2 to 3 over",      "#f58231", 2),
    ("4 to 5 over",      "#e6194b", 4),
    ("6 or more over",   "#ff00ff", 6),
]
OUTLINE_COLOUR = "#a9c8ff"

ENTRY = re.compile(
    r"violation type:\s*(Horizontal|Vertical) congestion\s*\n"
    r"\s*srcs:.*?\n"
    r"\s*comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)\s*\n"
    r"\s*bbox = \(([-\d.]+),\s*([-\d.]+)\) - \(([-\d.]+),\s*([-\d.]+)\) on Layer \S*",
    re.M)


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read report {path}: {error}")
    entries = ENTRY.findall(text)
    if len(entries) != text.count("violation type:"):
        fail(f"{path}: {text.count('violation type:')} entries, {len(entries)} parsed")
    if not entries:
        fail(f"{path} holds no congestion entry")

    excess = collections.Counter()
    by_direction = collections.Counter()
    for direction, capacity, usage, over, left, bottom, right, top in entries:
        box = (float(left), float(bottom), float(right), float(top))
        excess[box] += int(over)
        by_direction[direction] += int(over)
    return excess, by_direction


def level_of(value):
    chosen = None
    for label, _, least in LEVELS:
        if value >= least:
            chosen = label
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    units, die, components, _ = read_def(args.def_file)
    excess, by_direction = read_report(args.report)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("adcbe_congestion")
    level_layer = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(LEVELS)}
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    # Gcells over capacity
    counts = collections.Counter()
    for (left, bottom, right, top_edge), value in excess.items():
        label = level_of(value)
        counts[label] += 1
        top.shapes(level_layer[label]).insert(db.DBox(left, bottom, right, top_edge))

    # Die, lanes and macros
    die_box = db.DBox(*die)
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die_box.left, die_box.bottom),
                                               db.DPoint(die_box.left, die_box.top),
                                               db.DPoint(die_box.right, die_box.top),
                                               db.DPoint(die_box.right, die_box.bottom),
                                               db.DPoint(die_box.left, die_box.bottom)], 0.6))
    for name, (master_name, x, y, orient) in components.items():
        master = masters.get(master_name)
        if master is None:
            fail(f"no LEF for master {master_name}")
        if not master["class"].startswith("BLOCK"):
            continue
        width, height = master["width"], master["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        frame = db.DPolygon(box.enlarged(-0.3, -0.3))
        top.shapes(outline_layer).insert(db.DPath(list(frame.each_point_hull()) + [frame.point_hull(0)], 0.6))
        if master_name == "adcbe_lane":
            add_text(top.shapes(text_layer), plain(name), box.center().x, box.center().y, 5.0, centre=True)

    # Legend
    pitch = die_box.width() / len(LEVELS)
    swatch = 5.0
    for index, (label, _, _) in enumerate(LEVELS):
        x = die_box.left + index * pitch + 2.0
        y = die_box.bottom - 12.0
        top.shapes(level_layer[label]).insert(db.DBox(x, y, x + swatch, y + swatch))
        add_text(top.shapes(text_layer), f"{label} ({counts[label]} gcells)", x + swatch, y, 4.5)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", OUTLINE_COLOUR)
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for label, fill, _ in LEVELS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(level_layer[label]).layer}/0@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(fill)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for layer in (outline_layer, text_layer):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour(OUTLINE_COLOUR)
        properties.frame_color = colour(OUTLINE_COLOUR)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    frame = top.dbbox().enlarged(2.0, 2.0)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)

    total = sum(excess.values())
    print(f"congestion_image: {len(excess)} gcells over capacity by {total} tracks "
          f"(horizontal {by_direction['Horizontal']}, vertical {by_direction['Vertical']}), "
          f"{args.width} x {height} px, {args.out}")
    for label, _, _ in LEVELS:
        print(f"  {label:18s} {counts[label]:7d} gcells")


if __name__ == "__main__":
    main()
