#!/usr/bin/env python3
# ============================================================================
# buffer_classes.py     Added top buffers counted by net class
# ============================================================================
"""Count the buffers and inverters that the flow added at the top.

An added buffer is an instance of a DEF that the synthesized netlist does
not hold and whose master is a buffer, an inverter or a delay cell. Its
kind is the flow's name prefix. Its class follows from what it serves:
the root driver, found by walking back through other added buffers, and
the final sinks, found by walking forward through them. Where the root
driver or a sink is an unnamed synthesized gate, the walk goes on through
the logic to the nearest named registers, macros, ports and lane pins.

Classes, first rule that matches:

  clock          a USE CLOCK net in the tree, a clock pin among the sinks
                 (LEF USE CLOCK, an SRAM clk, a lane ck_* pin, ck_div2_out),
                 or a clock port, clock gate or clock mux as the root
  scan           only SI or SE pins, lane scan_* pins or scan_out ports as
                 the sinks, or a scan_* port as the root
  neighbour      a lane nbr_* pin at either end
  through-bus    u_through_bus or a tx_* port at either end
  lane ports     any other lane pin, or a slice*_data port, at either end
  capture        u_gather*, u_capture*              } by the sinks first,
  decimator      u_decimator*                       } then by the root
  output stage   u_output_stage*, out_* ports       }
  configuration  u_control.u_registers, .u_link, .u_coef_arbiter, cfg_* ports
  estimator      u_control.u_estimator, u_control.u_profile_store
  other          anything else, such as the resets and the dividers

The script stops with exit code 1 on a line that it can't parse, a missing
file or a master that no LEF holds. Every line of the netlist, the LEFs and
the DEF's components, pins and nets is parsed; other DEF sections, such as
the supply wiring, are passed over whole.
"""

import argparse
import collections
import os
import re
import sys

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB\d|DLY)")
SKIPPED_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KINDS = [
    ("rebuffer",  re.compile(r"^rebuffer\d+$")),
    ("hold",      re.compile(r"^hold\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("wire",      re.compile(r"^(max_length|wire)\d+$")),
    ("port",      re.compile(r"^(input|output)\d+$")),
    ("repeater",  re.compile(r"^(bus|wrap)_repeater_")),
    ("clock",     re.compile(r"^clkbuf_|^clkload|_clock_leaf$")),
]
KIND_NAMES = [name for name, _ in KINDS] + ["other"]

CLASSES = ["clock", "scan", "neighbour", "through-bus", "lane ports", "capture", "decimator",
           "output stage", "configuration", "estimator", "other"]

UNITS = [
    ("through-bus",   re.compile(r"^u_through_bus\b")),
    ("capture",       re.compile(r"^u_(gather|capture)")),
    ("decimator",     re.compile(r"^u_decimator\b")),
    ("output stage",  re.compile(r"^u_output_stage\b")),
    ("configuration", re.compile(r"^u_control\.u_(registers|link|coef_arbiter)\b")),
    ("estimator",     re.compile(r"^u_control\.u_(estimator|profile_store)\b")),
    ("clock",         re.compile(r"^u_(core_clock_mux|tx_clock_mux)\b")),
]
PORT_UNITS = [
    ("clock",         re.compile(r"^(ck_\w+|scan_clk)$")),
    ("scan",          re.compile(r"^scan_")),
    ("output stage",  re.compile(r"^out_")),
    ("configuration", re.compile(r"^cfg_")),
    ("through-bus",   re.compile(r"^tx_")),
    ("lane ports",    re.compile(r"^slice\d+_data")),
]
SINK_UNITS = ["capture", "decimator", "output stage", "configuration", "estimator"]


class InputError(Exception):
    pass


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def unit_of_instance(name):
    for unit, pattern in UNITS:
        if pattern.search(name):
            return unit
    return "other"


def unit_of_port(name):
    for unit, pattern in PORT_UNITS:
        if pattern.search(base_name(name)):
            return unit
    return "other"


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return "other"


def open_input(path):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    return open(path, encoding="utf-8", errors="strict")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Pin directions and uses of every macro. Statements inside ports and
# obstructions are checked for their keyword only.

LEF_SKIP = {"SIZE", "CLASS", "SYMMETRY", "FOREIGN", "SITE", "ORIGIN", "PROPERTY", "SHAPE",
            "LAYER", "RECT", "POLYGON", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
            "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "CAPACITANCE", "TAPERRULE"}


def read_lef(path, macros):
    state = []
    macro = pin = site = None
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            where = "%s:%d" % (path, number)
            if not state:
                if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                    continue
                if key == "UNITS":
                    state.append("UNITS")
                elif key == "PROPERTYDEFINITIONS":
                    state.append("PROPERTYDEFINITIONS")
                elif key == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {}
                    state.append("MACRO")
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                    state.append("SITE")
                elif key == "END" and words[1:] == ["LIBRARY"]:
                    break
                else:
                    raise InputError("unparsed LEF line %s: %s" % (where, line.strip()))
            elif state[-1] in ("UNITS", "PROPERTYDEFINITIONS"):
                if key == "END" and words[1:] == [state[-1]]:
                    state.pop()
                elif key in ("DATABASE", "MACRO", "TIME", "CAPACITANCE", "RESISTANCE"):
                    continue
                else:
                    raise InputError("unparsed LEF line %s: %s" % (where, line.strip()))
            elif state[-1] == "SITE":
                if key == "END" and words[1:] == [site]:
                    state.pop()
                elif key not in ("CLASS", "SIZE", "SYMMETRY", "ROWPATTERN"):
                    raise InputError("unparsed LEF line %s: %s" % (where, line.strip()))
            elif state[-1] == "MACRO":
                if key == "PIN" and len(words) == 2:
                    pin = words[1]
                    macros[macro][pin] = {"direction": None, "use": "SIGNAL"}
                    state.append("PIN")
                elif key == "OBS":
                    state.append("OBS")
                elif key == "END" and words[1:] == [macro]:
                    state.pop()
                elif key in LEF_SKIP:
                    continue
                else:
                    raise InputError("unparsed LEF line %s: %s" % (where, line.strip()))
            elif state[-1] == "PIN":
                if key == "DIRECTION":
                    macros[macro][pin]["direction"] = words[1]
                elif key == "USE":
                    macros[macro][pin]["use"] = words[1]
                elif key == "PORT":
                    state.append("PORT")
                elif key == "END" and words[1:] == [pin]:
                    state.pop()
                elif key in LEF_SKIP:
                    continue
                else:
                    raise InputError("unparsed LEF line %s: %s" % (where, line.strip()))
            elif state[-1] in ("PORT", "OBS"):
                if key == "END" and len(words) == 1:
                    state.pop()
                elif key in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS"):
                    continue
                else:
                    raise InputError("unparsed LEF line %s: %s" % (where, line.strip()))
    if state:
        raise InputError("%s ends inside %s" % (path, state[-1]))


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

VERILOG_KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")
VERILOG_INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def read_netlist_names(path):
    with open_input(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    names = set()
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        while body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        first = body.split(None, 1)[0]
        if first in VERILOG_KEYWORDS:
            continue
        match = VERILOG_INSTANCE.match(body)
        if not match or not body.endswith(")"):
            raise InputError("unparsed netlist statement %s:%d: %s" % (path, start, body[:80]))
        name = match.group(2)
        names.add(name[1:] if name.startswith("\\") else name)
    if not names:
        raise InputError("no instances in %s" % path)
    return names


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# Components, pins and the connections of nets are read. Every other
# section is passed over whole, and a statement outside any known section
# stops the script.

DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE", "TECHNOLOGY"}
DEF_SKIPPED = {"VIAS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES",
               "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+[A-Z]+(?:\s+[^+;]*?)?)*)\s*;$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\w+")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_LINE = re.compile(r"^(-\s+\S+(\s+\(\s*\S+\s+\S+\s*\))*|(\(\s*\S+\s+\S+\s*\)\s*)+)"
                      r"(\s+\+\s+(USE|NONDEFAULTRULE|SOURCE|WEIGHT)\s+\S+)*\s*(;)?$")
NET_PROPERTY = re.compile(r"^\+\s+(USE|NONDEFAULTRULE|SOURCE|WEIGHT)\s+\S+(\s+\+\s+\w+\s+\S+)*\s*(;)?$")
NET_ROUTE = re.compile(r"^(\+\s+(ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+\S+(\s+[^;]*)?(;)?$")
PIN_START = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    net = None
    in_route = False
    pin = None
    with open_input(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = "%s:%d" % (path, number)
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                key = words[0]
                if key in DEF_HEADER:
                    continue
                if key == "END" and words[1:] == ["DESIGN"]:
                    section = "done"
                elif key in DEF_SKIPPED or key in ("COMPONENTS", "PINS", "NETS"):
                    section = key
                else:
                    raise InputError("unparsed DEF line %s: %s" % (where, line[:100]))
                continue
            if section == "done":
                raise InputError("DEF line after END DESIGN %s" % where)
            if words[0] == "END" and words[1:] == [section]:
                if net is not None or pin is not None:
                    raise InputError("unfinished statement before %s" % where)
                section = None
                continue
            if section in DEF_SKIPPED:
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise InputError("unparsed component %s: %s" % (where, line[:100]))
                place = PLACEMENT.search(match.group(3))
                location = (int(place.group(2)), int(place.group(3))) if place else None
                design["components"][unescape(match.group(1))] = (match.group(2), location)

            elif section == "PINS":
                start = PIN_START.match(line)
                if start:
                    if pin is not None:
                        raise InputError("pin statement not ended before %s" % where)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
                    pin = {"name": start.group(1), "net": start.group(2),
                           "direction": direction.group(1) if direction else None, "location": None}
                    rest = start.group(3)
                elif pin is not None and words[0] == "+":
                    rest = line
                else:
                    raise InputError("unparsed pin line %s: %s" % (where, line[:100]))
                place = PLACEMENT.search(rest)
                if place:
                    pin["location"] = (int(place.group(2)), int(place.group(3)))
                if not re.fullmatch(r"(\s*\+\s+[A-Z]+[^+;]*)*\s*;?", rest):
                    raise InputError("unparsed pin line %s: %s" % (where, line[:100]))
                if line.endswith(";"):
                    design["pins"][pin["name"]] = pin
                    pin = None

            elif section == "NETS":
                if line.startswith("- "):
                    if net is not None:
                        raise InputError("net statement not ended before %s" % where)
                    net = {"name": unescape(words[1]), "terms": [], "clock": False}
                    in_route = False
                elif net is None:
                    raise InputError("unparsed net line %s: %s" % (where, line[:100]))
                if not in_route and NET_LINE.match(line):
                    body = line.split("+")[0]
                    if line.startswith("- "):
                        body = body[2:].lstrip()[len(words[1]):]
                    for inst, term in CONNECTION.findall(body):
                        if inst != "*":
                            net["terms"].append((unescape(inst), unescape(term)))
                    if re.search(r"\+\s+USE\s+CLOCK", line):
                        net["clock"] = True
                elif NET_PROPERTY.match(line):
                    if re.search(r"\+\s+USE\s+CLOCK", line):
                        net["clock"] = True
                elif NET_ROUTE.match(line) and (in_route or not line.startswith("NEW")):
                    in_route = True
                else:
                    raise InputError("unparsed net line %s: %s" % (where, line[:100]))
                if line.endswith(";"):
                    design["nets"][net["name"]] = net
                    net = None
    if section != "done":
        raise InputError("%s has no END DESIGN" % path)
    if not design["components"] or not design["nets"]:
        raise InputError("%s has no components or no nets" % path)
    return design


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, design, macros, synthesized):
        self.components = design["components"]
        self.pins = design["pins"]
        self.macros = macros
        self.added = set()
        self.buffers = {}
        self.blocks = {name for name, (master, _) in self.components.items()
                       if not re.search(r"_ASAP7_75t_(L|R|SL)$", master)}
        for name, (master, _) in self.components.items():
            if master not in macros:
                raise InputError("instance %s has the unknown master %s" % (name, master))
            if name in synthesized or SKIPPED_MASTER.match(master):
                continue
            self.added.add(name)
            if BUFFER_MASTER.match(master):
                ins = [p for p, d in macros[master].items() if d["direction"] == "INPUT"]
                outs = [p for p, d in macros[master].items() if d["direction"] == "OUTPUT"]
                if len(ins) != 1 or len(outs) != 1:
                    raise InputError("buffer master %s has %d inputs and %d outputs"
                                     % (master, len(ins), len(outs)))
                self.buffers[name] = (ins[0], outs[0])

        # Driver and loads of every net, by terminal (instance, pin); ports
        # are instance "PIN"
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        self.clock_nets = set()
        for net in design["nets"].values():
            if net["name"] in ("VDD", "VSS"):
                continue
            driver = None
            loads = []
            for inst, term in net["terms"]:
                direction = self.direction(inst, term, net["name"])
                if direction in ("OUTPUT", "INPUT_PORT"):
                    driver = (inst, term)
                elif direction in ("INPUT", "OUTPUT_PORT"):
                    loads.append((inst, term))
                self.net_of[(inst, term)] = net["name"]
            self.driver[net["name"]] = driver
            self.loads[net["name"]] = loads
            if net["clock"]:
                self.clock_nets.add(net["name"])
        self.named = {name for name in self.components
                      if name in self.blocks or (name not in self.added
                                                 and not re.fullmatch(r"_\d+_", name))}
        self.named.add("PIN")

    def direction(self, inst, term, net):
        if inst == "PIN":
            pin = self.pins.get(term)
            if pin is None or pin["direction"] is None:
                raise InputError("net %s names the port %s, which has no direction" % (net, term))
            return pin["direction"] + "_PORT"
        if inst not in self.components:
            raise InputError("net %s names the unknown instance %s" % (net, inst))
        master = self.components[inst][0]
        pin = self.macros[master].get(term)
        if pin is None:
            raise InputError("net %s names the pin %s, which %s lacks" % (net, term, master))
        return pin["direction"]

    def master(self, inst):
        return self.components[inst][0]

    def is_block(self, inst):
        return inst in self.blocks

    def location(self, inst, term):
        if inst == "PIN":
            return self.pins[term]["location"]
        return self.components[inst][1]

    def outputs(self, inst):
        master = self.macros[self.master(inst)]
        return [(inst, p) for p, d in master.items() if d["direction"] == "OUTPUT"
                and (inst, p) in self.net_of]

    def inputs(self, inst):
        master = self.macros[self.master(inst)]
        return [(inst, p) for p, d in master.items() if d["direction"] == "INPUT"
                and (inst, p) in self.net_of]

    # Walks through added buffers
    def root(self, buffer):
        seen = set()
        inst = buffer
        while inst in self.buffers and inst not in seen:
            seen.add(inst)
            net = self.net_of.get((inst, self.buffers[inst][0]))
            driver = self.driver.get(net) if net else None
            if driver is None:
                return None
            inst = driver[0]
            if inst not in self.buffers:
                return driver
        return None

    def sinks(self, buffer):
        found = []
        tree = set()
        clock = False
        stack = [buffer]
        while stack:
            inst = stack.pop()
            if inst in tree:
                continue
            tree.add(inst)
            net = self.net_of.get((inst, self.buffers[inst][1]))
            if net is None:
                continue
            clock = clock or net in self.clock_nets
            for load in self.loads[net]:
                if load[0] in self.buffers:
                    stack.append(load[0])
                else:
                    found.append(load)
        return found, clock


# ----------------------------------------------------------------------------
# Owners of unnamed logic
# ----------------------------------------------------------------------------
# An unnamed synthesized gate takes the named ends nearest to it, forward
# for a sink and backward for a root, through any cell that is neither
# named nor a macro. Each end is (unit, pin).

def end_of(layout, terminal):
    inst, term = terminal
    if inst == "PIN":
        return (unit_of_port(term), base_name(term))
    master = layout.master(inst)
    if layout.is_block(inst):
        if master == "adcbe_lane":
            return ("lane", base_name(term))
        return (unit_of_instance(inst), term if term == "clk" else "macro")
    return (unit_of_instance(inst), term)


def named(layout, inst):
    return inst in layout.named


def nearest_ends(layout, forward):
    """For each unnamed cell, a Counter of the named ends nearest to it."""
    labels = {}
    frontier = collections.defaultdict(collections.Counter)
    for net, loads in layout.loads.items():
        driver = layout.driver.get(net)
        if forward:
            for load in loads:
                if named(layout, load[0]) and driver and not named(layout, driver[0]):
                    frontier[driver[0]][end_of(layout, load)] += 1
        elif driver and named(layout, driver[0]):
            for load in loads:
                if not named(layout, load[0]):
                    frontier[load[0]][end_of(layout, driver)] += 1
    while frontier:
        following = collections.defaultdict(collections.Counter)
        for inst, ends in frontier.items():
            if inst in labels:
                continue
            labels[inst] = ends
        for inst, ends in frontier.items():
            if labels[inst] is not ends:
                continue
            terminals = layout.inputs(inst) if forward else layout.outputs(inst)
            for terminal in terminals:
                net = layout.net_of[terminal]
                if forward:
                    driver = layout.driver.get(net)
                    others = [driver] if driver else []
                else:
                    others = layout.loads[net]
                for other in others:
                    if not named(layout, other[0]) and other[0] not in labels:
                        following[other[0]].update(ends)
        frontier = following
    return labels


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def is_clock_end(layout, terminal):
    inst, term = terminal
    if inst == "PIN":
        return term == "ck_div2_out"
    pin = layout.macros[layout.master(inst)][term]
    if pin["use"] == "CLOCK":
        return True
    return layout.is_block(inst) and (term == "clk" or term.startswith("ck_"))


def classify(root_ends, sink_ends, clock):
    roots = [unit for unit, _ in root_ends]
    sink_pins = [pin for _, pin in sink_ends]
    if clock or "clock" in roots:
        return "clock"
    scan_pins = [pin in ("SI", "SE") or pin.startswith("scan_") for pin in sink_pins]
    if (scan_pins and all(scan_pins)) or "scan" in roots:
        return "scan"
    ends = list(root_ends) + list(sink_ends)
    if any(unit == "lane" and pin.startswith("nbr_") for unit, pin in ends):
        return "neighbour"
    if any(unit == "through-bus" for unit, _ in ends):
        return "through-bus"
    if any(unit in ("lane", "lane ports") for unit, _ in ends):
        return "lane ports"
    for side in (sink_ends, root_ends):
        counts = collections.Counter(unit for unit, _ in side if unit in SINK_UNITS)
        if counts:
            return counts.most_common(1)[0][0]
    return "other"


def ends_of(layout, terminal, labels):
    if terminal is None:
        return collections.Counter()
    if named(layout, terminal[0]):
        return collections.Counter([end_of(layout, terminal)])
    return labels.get(terminal[0], collections.Counter())


def analyse(path, macros, synthesized):
    layout = Layout(read_def(path), macros, synthesized)
    forward = nearest_ends(layout, True)
    backward = nearest_ends(layout, False)
    records = []
    for name in sorted(layout.buffers):
        root = layout.root(name)
        sinks, clock = layout.sinks(name)
        clock = clock or any(is_clock_end(layout, sink) for sink in sinks)
        if root is not None and root[0] != "PIN" and not layout.is_block(root[0]):
            clock = clock or layout.master(root[0]).startswith("ICG")
        root_ends = ends_of(layout, root, backward)
        sink_ends = collections.Counter()
        for sink in sinks:
            sink_ends.update(ends_of(layout, sink, forward))
        records.append({
            "name": name, "master": layout.master(name), "kind": kind_of(name),
            "class": classify(root_ends, sink_ends, clock),
            "root": "%s/%s" % root if root else "-",
            "sinks": sinks, "location": layout.components[name][1],
            "root_ends": root_ends, "sink_ends": sink_ends,
        })
    return layout, records


# ----------------------------------------------------------------------------
# Rebuffer sources
# ----------------------------------------------------------------------------
# Each root driver with the rebuffers in its tree, the tree's final sinks
# and their bounding box in um.

def rebuffer_sources(layout, records, unit):
    class_of = {record["name"]: record["class"] for record in records if record["kind"] == "rebuffer"}
    by_root = collections.Counter(record["root"] for record in records
                                  if record["kind"] == "rebuffer" and record["root"] != "-")
    rows = []
    for root, count in by_root.items():
        inst, term = root.rsplit("/", 1)
        sinks = []
        stack = list(layout.loads[layout.net_of[(inst, term)]])
        seen = set()
        while stack:
            load = stack.pop()
            if load[0] not in layout.buffers:
                sinks.append(load)
            elif load[0] not in seen:
                seen.add(load[0])
                out = layout.net_of.get((load[0], layout.buffers[load[0]][1]))
                if out:
                    stack.extend(layout.loads[out])
        points = [p for p in (layout.location(*sink) for sink in sinks) if p is not None]
        origin = layout.location(inst, term)
        box = (0, 0, 0, 0)
        reach = 0.0
        if points:
            box = tuple(value / unit for value in (min(p[0] for p in points), min(p[1] for p in points),
                                                   max(p[0] for p in points), max(p[1] for p in points)))
            if origin:
                reach = max(abs(p[0] - origin[0]) + abs(p[1] - origin[1]) for p in points) / unit
        classes = collections.Counter(class_of[name] for name in seen if name in class_of)
        rows.append({"count": count, "root": root, "fanout": len(sinks), "box": box, "reach": reach,
                     "class": classes.most_common(1)[0][0]})
    rows.sort(key=lambda row: (-row["count"], row["root"]))
    return rows


def source_lines(rows):
    lines = ["%8s  %6s  %6s  %-29s  %-13s  %s\n"
             % ("rebuffer", "sinks", "reach", "sink box x1 y1 x2 y2, um", "class", "root driver")]
    for row in rows:
        lines.append("%8d  %6d  %6.0f  %5.0f %5.0f %5.0f %5.0f         %-13s  %s\n"
                     % ((row["count"], row["fanout"], row["reach"]) + row["box"]
                        + (row["class"], row["root"])))
    return lines


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def counts_table(records):
    table = collections.defaultdict(collections.Counter)
    for record in records:
        table[record["class"]][record["kind"]] += 1
    return table


def text_table(title, table):
    width = max(len(name) for name in CLASSES + ["class"])
    lines = [title, ""]
    head = "%-*s" % (width, "class") + "".join("%10s" % kind for kind in KIND_NAMES) + "%10s" % "total"
    lines += [head, "-" * len(head)]
    for name in CLASSES + ["total"]:
        row = table[name] if name != "total" else sum(table.values(), collections.Counter())
        lines.append("%-*s" % (width, name) + "".join("%10d" % row[kind] for kind in KIND_NAMES)
                     + "%10d" % sum(row.values()))
    return "\n".join(lines) + "\n"


def rst_table(title, table):
    columns = ["Class"] + KIND_NAMES + ["Total"]
    rows = []
    for name in CLASSES + ["total"]:
        row = table[name] if name != "total" else sum(table.values(), collections.Counter())
        rows.append([name.capitalize() if name != "total" else "Total"]
                    + [str(row[kind]) for kind in KIND_NAMES] + [str(sum(row.values()))])
    widths = [max(len(columns[i]), max(len(row[i]) for row in rows)) for i in range(len(columns))]
    rule = "  ".join("=" * w for w in widths)
    def line(cells):
        return "  ".join(cell.ljust(w) if i == 0 else cell.rjust(w)
                         for i, (cell, w) in enumerate(zip(cells, widths))).rstrip()
    out = [title + ":", "", rule, line(columns), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return "\n".join(out) + "\n"


def write_records(path, records, unit):
    with open(path, "w") as handle:
        handle.write("name\tmaster\tkind\tclass\tx_um\ty_um\troot\tsinks\troot_ends\tsink_ends\n")
        for r in records:
            x, y = r["location"] if r["location"] else (0, 0)
            sinks = ",".join("%s/%s" % s for s in r["sinks"][:8])
            if len(r["sinks"]) > 8:
                sinks += ",+%d" % (len(r["sinks"]) - 8)
            ends = lambda c: ",".join("%s:%s=%d" % (u, p, n) for (u, p), n in c.most_common(4))
            handle.write("\t".join([r["name"], r["master"], r["kind"], r["class"],
                                    "%.3f" % (x / unit), "%.3f" % (y / unit), r["root"], sinks,
                                    ends(r["root_ends"]), ends(r["sink_ends"])]) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeated")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stage name and its DEF, repeated")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--sources", type=int, default=20, help="rebuffer sources listed")
    args = parser.parse_args()

    try:
        macros = {}
        for lef in args.lef:
            read_lef(lef, macros)
        synthesized = read_netlist_names(args.netlist)
        stages = []
        for entry in args.stage:
            if "=" not in entry:
                raise InputError("stage %s is not NAME=DEF" % entry)
            stage, path = entry.split("=", 1)
            layout, records = analyse(path, macros, synthesized)
            stages.append((stage, path, layout, records))
    except (InputError, UnicodeDecodeError) as error:
        sys.stderr.write("buffer_classes: ERROR %s\n" % error)
        return 1

    os.makedirs(args.out, exist_ok=True)
    unit = 1000.0
    text = []
    rst = [".. Generated by flow/signoff/buffer_classes.py\n\n"]
    sources = []
    for stage, path, layout, records in stages:
        title = "Added buffers and inverters at the %s stage (%s), by class and kind" % (stage, path)
        table = counts_table(records)
        text.append(text_table(title, table))
        rst.append(rst_table("The %s stage (%s) has these added buffers and inverters"
                             % (stage, os.path.basename(path)), table))
        write_records(os.path.join(args.out, "buffers_%s.tsv" % stage), records, unit)
        rows = rebuffer_sources(layout, records, unit)
        sources.append("Rebuffer sources at the %s stage, by rebuffers in their trees "
                       "(reach is the farthest sink from the root, um)\n\n" % stage)
        sources += source_lines(rows[:args.sources])
        largest = collections.Counter(r["class"] for r in records if r["kind"] == "rebuffer")
        for name, count in largest.most_common(4):
            sources.append("\n%s class, %d rebuffers\n" % (name, count))
            sources += source_lines([row for row in rows if row["class"] == name][:5])
        sources.append("\n")
    with open(os.path.join(args.out, "buffer_classes.txt"), "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(args.out, "buffer_classes.rst"), "w") as handle:
        handle.write("\n".join(rst))
    with open(os.path.join(args.out, "rebuffer_sources.txt"), "w") as handle:
        handle.writelines(sources)
    sys.stdout.write("\n".join(text) + "\n" + "".join(sources))
    return 0


if __name__ == "__main__":
    sys.exit(main())
