#!/usr/bin/env python3
# ============================================================================
# correlate.py          Flow against sign-off, endpoint by endpoint
# ============================================================================

import argparse
import math
import pathlib
import sys


class Fault(Exception):
    pass


# Sign-off facts: "slack  max|min  role  is_port  slack_ns  pin  startpoint"
def read_signoff(path):
    if not path.is_file():
        raise Fault(f"missing file {path}")
    slacks = {"setup": {}, "hold": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Fault(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            value = float(fields[4]) * 1000.0
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed slack: {line[:120]}")
        side = "setup" if fields[1] == "max" else "hold"
        pin = fields[5]
        if pin not in slacks[side] or value < slacks[side][pin]:
            slacks[side][pin] = value
    if not ended:
        raise Fault(f"{path}: no end line, the sign-off timing did not finish")
    return slacks


# Flow facts from correlate.tcl: "setup|hold  slack_ns  pin  startpoint"
def read_flow(path):
    if not path.is_file():
        raise Fault(f"missing file {path}")
    slacks = {"setup": {}, "hold": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in slacks:
            raise Fault(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            value = float(fields[1]) * 1000.0
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed slack: {line[:120]}")
        if not math.isfinite(value):
            raise Fault(f"{path}:{number}: slack is not a number: {line[:120]}")
        pin = fields[2]
        if pin not in slacks[fields[0]] or value < slacks[fields[0]][pin]:
            slacks[fields[0]][pin] = value
    return slacks


def compare(signoff, flow, limit, near):
    common = [pin for pin in signoff if pin in flow]
    missing = len(signoff) - len(common)
    rows = {}
    for label, pins in (("all", common), (f"<{near:g}ps", [p for p in common if signoff[p] < near])):
        differences = [(flow[p] - signoff[p], p) for p in pins]
        within = sum(1 for difference, _ in differences if abs(difference) <= limit)
        worst = max(differences, key=lambda item: abs(item[0]), default=None)
        rows[label] = (len(pins), within, worst)
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with the sign-off's.")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("flow", type=pathlib.Path, help="flow folder or prefix (PREFIX_MODE_CORNER.txt)")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--limit", type=float, default=10.0, help="agreement in ps")
    parser.add_argument("--near", type=float, default=50.0, help="sign-off slack in ps that counts as near")
    parser.add_argument("--require", action="store_true",
                        help="fail unless every near endpoint agrees within the limit")
    arguments = parser.parse_args()

    failed = False
    print(f"{'mode':6} {'corner':6} {'check':6} {'set':7} {'compared':>9} {'within':>7} {'worst ps':>9}  endpoint")
    try:
        for mode in arguments.modes.split(","):
            for corner in arguments.corners.split(","):
                signoff = read_signoff(arguments.signoff / mode / corner / "sta.tsv")
                if arguments.flow.is_dir():
                    flow_path = arguments.flow / f"{mode}_{corner}.txt"
                else:
                    flow_path = pathlib.Path(f"{arguments.flow}_{mode}_{corner}.txt")
                flow = read_flow(flow_path)
                for check in ("setup", "hold"):
                    if not signoff[check]:
                        raise Fault(f"{mode} {corner} {check}: the sign-off lists no endpoint")
                    rows, missing = compare(signoff[check], flow[check], arguments.limit, arguments.near)
                    if rows["all"][0] == 0:
                        raise Fault(f"{mode} {corner} {check}: no endpoint in common")
                    for label, (count, within, worst) in rows.items():
                        difference, pin = worst if worst else (0.0, "-")
                        print(f"{mode:6} {corner:6} {check:6} {label:7} {count:9d} {within:7d} {difference:+9.1f}  {pin}")
                        if arguments.require and label != "all" and within < count:
                            failed = True
                    if missing:
                        print(f"{mode:6} {corner:6} {check:6} missing {missing:9d} sign-off endpoints not timed by the flow")
                        failed = failed or arguments.require
    except Fault as fault:
        print(f"FAIL {fault}")
        return 1
    if failed:
        print(f"FAIL endpoints near sign-off's limit differ by more than {arguments.limit:g} ps")
        return 1
    print("PASS" if arguments.require else "DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
