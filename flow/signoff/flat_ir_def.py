#!/usr/bin/env python3
# ============================================================================
# flat_ir_def.py        Supply view of the whole die for the flat IR check
# ============================================================================
# Usage: flat_ir_def.py TOP.def LANE.def OUT.def
#
# Each lane instance is replaced by the lane's cells, named u_laneN__NAME,
# and the lane's supply wiring joins the top's supply nets. Signal nets and
# pins are left out, since they carry no supply current. Lanes are placed
# in orientation N only, and any other stops the script.

import re
import sys

LANE_MASTER = "adcbe_lane"
SUPPLY_NETS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)((?:\s+-?\d+)?)\s*\)")


def fail(text):
    sys.stderr.write("flat_ir_def: ERROR " + text + "\n")
    sys.exit(1)


def read_sections(path):
    """Split a DEF into its header lines and its sections by keyword."""
    header = []
    sections = {}
    order = []
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                            "SPECIALNETS", "NETS", "GROUPS", "BLOCKAGES", "FILLS"):
                    current = word
                    sections[word] = []
                    order.append(word)
                elif word == "END" and line.split()[1:2] == ["DESIGN"]:
                    break
                else:
                    header.append(line)
                continue
            if word == "END" and line.split()[1:2] == [current]:
                current = None
                continue
            sections[current].append(line)
    if current is not None:
        fail(f"{path}: section {current} has no END")
    return header, sections, order


def records(lines):
    """Group a section's lines into records, each ending with ';'."""
    record = []
    for line in lines:
        record.append(line)
        if line.rstrip().endswith(";"):
            yield record
            record = []
    if record:
        fail("a record has no closing ';'")


def move(text, dx, dy):
    """Shift every point of a DEF line by (dx, dy); '*' stays as it is."""
    def shift(match):
        x, y, ext = match.group(1), match.group(2), match.group(3)
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{ext} )"
    return POINT.sub(shift, text)


def units(header, path):
    for line in header:
        if line.startswith("UNITS"):
            return int(line.split()[3])
    fail(f"{path}: no UNITS line")


def main():
    if len(sys.argv) != 4:
        fail("usage: flat_ir_def.py TOP.def LANE.def OUT.def")
    top_path, lane_path, out_path = sys.argv[1:]
    top_header, top, _ = read_sections(top_path)
    lane_header, lane, _ = read_sections(lane_path)
    if units(top_header, top_path) != units(lane_header, lane_path):
        fail("the two DEFs have different units")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in top or name not in lane:
            fail(f"section {name} is missing")

    # Lane instances and their places
    places = {}
    top_cells = []
    for record in records(top["COMPONENTS"]):
        text = " ".join(line.strip() for line in record)
        words = text.split()
        if words[2] == LANE_MASTER:
            match = re.search(r"\+ (?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if not match:
                fail(f"lane {words[1]} is not placed")
            if match.group(3) != "N":
                fail(f"lane {words[1]} stands in orientation {match.group(3)}, not N")
            places[words[1]] = (int(match.group(1)), int(match.group(2)))
        else:
            top_cells.append(text)
    if not places:
        fail("the top holds no lane")

    # Lane vias get a prefix, so that they can't meet a top via's name
    lane_vias = []
    via_names = []
    for record in records(lane.get("VIAS", [])):
        text = " ".join(line.strip() for line in record)
        via_names.append(text.split()[1])
        lane_vias.append(text.replace("- " + text.split()[1], "- lane_" + text.split()[1], 1))
    via_pattern = re.compile(r"(?<=\) )(" + "|".join(re.escape(v) for v in via_names) + r")\b") \
        if via_names else None

    # Lane supply wiring, one list of segments for each net
    lane_wiring = {}
    for record in records(lane["SPECIALNETS"]):
        net = record[0].split()[1]
        segments = []
        for line in record:
            text = line.strip().rstrip(";").strip()
            if text.startswith("+ ROUTED"):
                text = "NEW" + text[len("+ ROUTED"):]
            if text.startswith("NEW"):
                if via_pattern:
                    text = via_pattern.sub(lambda m: "lane_" + m.group(1), text)
                segments.append(text)
        lane_wiring[net] = segments
    for net in SUPPLY_NETS:
        if not lane_wiring.get(net):
            fail(f"the lane has no wiring on {net}")

    lane_cells = [" ".join(line.strip() for line in record)
                  for record in records(lane["COMPONENTS"])]

    with open(out_path, "w") as out:
        out.write("# Written by flow/signoff/flat_ir_def.py for the flat IR check\n")
        for line in top_header:
            out.write(line)

        top_vias = [" ".join(line.strip() for line in record)
                    for record in records(top.get("VIAS", []))]
        out.write(f"VIAS {len(top_vias) + len(lane_vias)} ;\n")
        for text in top_vias + lane_vias:
            out.write("    " + text + "\n")
        out.write("END VIAS\n")

        count = len(top_cells) + len(places) * len(lane_cells)
        out.write(f"COMPONENTS {count} ;\n")
        for text in top_cells:
            out.write("    " + text + "\n")
        for instance in sorted(places):
            dx, dy = places[instance]
            for text in lane_cells:
                name = text.split()[1]
                text = text.replace("- " + name, f"- {instance}__{name}", 1)
                out.write("    " + move(text, dx, dy) + "\n")
        out.write("END COMPONENTS\n")

        pins = []
        for record in records(top.get("PINS", [])):
            text = " ".join(line.strip() for line in record)
            match = re.search(r"\+ NET (\S+)", text)
            if match and match.group(1) in SUPPLY_NETS:
                pins.append(text)
        if not pins:
            fail("the top has no supply pins")
        out.write(f"PINS {len(pins)} ;\n")
        for text in pins:
            out.write("    " + text + "\n")
        out.write("END PINS\n")

        nets = list(records(top["SPECIALNETS"]))
        out.write(f"SPECIALNETS {len(nets)} ;\n")
        for record in nets:
            net = record[0].split()[1]
            last = record[-1].rstrip()
            body = record[:-1] + [last[:-1].rstrip() + "\n"]
            for line in body:
                out.write(line)
            if net in lane_wiring:
                for instance in sorted(places):
                    dx, dy = places[instance]
                    for text in lane_wiring[net]:
                        out.write("      " + move(text, dx, dy) + "\n")
            out.write("      ;\n")
        out.write("END SPECIALNETS\n")
        out.write("END DESIGN\n")

    print(f"flat_ir_def: {len(places)} lanes of {len(lane_cells)} cells, "
          f"{len(top_cells)} top cells, {len(pins)} supply pins")


if __name__ == "__main__":
    main()
