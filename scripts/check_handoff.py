#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views against pin order and sign-off
# ============================================================================

import argparse
import fnmatch
import json
import os
import subprocess
import sys
from collections import defaultdict

# The black-box model may read at most OPTIMISM_PS more slack than sign-off
# on any group, since a model that hides a miss at the chip is the fault to
# catch, and at most PESSIMISM_PS less. The model is written from the
# layout's own extraction and knows only the mean clock arrival, while
# sign-off extracts afresh and counts each budget from the one register
# nearest to that mean. On the register interface those sessions chose
# registers on different leaves of the clk_reg tree, and sign-off gave the
# path from s_axi_wvalid 16.6 ps more slack at SS than the model and 14 ps
# more than flat timing on the layout's parasitics.
OPTIMISM_PS = 10.0
PESSIMISM_PS = 20.0

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The functional constraints cut every path of the scan ports, so in that
# mode the group must have no timed path on either side.
CUT = {("func", "scan")}

EDGES = ("north", "east", "south", "west")


class Report:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"check_handoff {self.name}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def read_settings(path):
    """Die size and pin layers of each edge, as the flow settings give them."""
    lines = [f"source {{{os.path.abspath(path)}}}",
             'puts "die_width=$die_width"', 'puts "die_height=$die_height"']
    lines += [f'puts "{edge}=$pin_layers({edge})"' for edge in EDGES]
    result = subprocess.run(["tclsh"], input="\n".join(lines), text=True,
                            capture_output=True, check=False)
    if result.returncode != 0:
        raise ValueError(f"settings: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines())
    layers = {edge: values[edge].split() for edge in EDGES}
    if not all(layers.values()):
        raise ValueError("settings: an edge has no pin layer")
    return float(values["die_width"]), float(values["die_height"]), layers


def read_pin_order(path):
    order = []
    with open(path) as pins:
        for number, raw in enumerate(pins, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in EDGES:
                raise ValueError(f"{path}, line {number}: '{line}' is no edge and port")
            order.append((words[0], words[1]))
    if not order:
        raise ValueError(f"{path}: no pins")
    return order


def read_lef(path):
    """Size of the macro and, for every pin, its use and shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                try:
                    box = tuple(float(v) for v in words[1:5])
                except ValueError:
                    raise ValueError(f"{path}, line {number}: bad RECT") from None
                pins[pin]["shapes"].append((layer, box))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins


def pin_side(box, width, height):
    """Edge of the L-shaped outline that a pin shape touches."""
    x1, y1, x2, y2 = box
    eps = 0.005
    if x1 <= eps:
        return "west"
    if y1 <= eps:
        return "south"
    if x2 >= width - eps and y2 <= height / 2 + eps:
        return "east"
    if y2 >= height - eps and x1 <= width / 2 + eps:
        return "north"
    return "inside"


def check_pins(args):
    report = Report("pins")
    try:
        width, height, layers = read_settings(args.settings)
        order = read_pin_order(args.pins)
        size, pins = read_lef(args.lef)
    except (OSError, ValueError, KeyError) as error:
        report.result("inputs", False, str(error))
        return report.finish()

    report.result("outline", abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                  f"LEF {size[0]:g} x {size[1]:g} um, settings {width:g} x {height:g} um")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = [port for _, port in order]
    missing = sorted(set(listed) - set(signal))
    extra = sorted(set(signal) - set(listed))
    twice = sorted({port for port in listed if listed.count(port) > 1})
    problems = [f"{port} is not in the LEF" for port in missing] \
        + [f"{port} is not in the pin order" for port in extra] \
        + [f"{port} is listed twice" for port in twice]
    report.result("pin set", not problems,
                  f"{len(signal)} signal pins in the LEF, {len(listed)} in the pin order"
                  + (f", {len(problems)} faults, first: {problems[0]}" if problems else ""))

    sides = []
    wrong_layers = []
    placed = defaultdict(list)
    for edge, port in order:
        pin = signal.get(port)
        if not pin:
            continue
        if not pin["shapes"]:
            sides.append(f"{port} has no shape")
            continue
        found = {pin_side(box, *size) for _, box in pin["shapes"]}
        if found != {edge}:
            sides.append(f"{port} is on the {'/'.join(sorted(found))} edge, not the {edge} edge")
        for layer, _ in pin["shapes"]:
            if layer not in layers[edge]:
                wrong_layers.append(f"{port} is on {layer}, not {' or '.join(layers[edge])}")
                break
        box = pin["shapes"][0][1]
        along = {"south": box[0], "east": box[1], "north": -box[0], "west": -box[1]}[edge]
        placed[edge].append((along, port))
    report.result("pin sides", not sides,
                  f"{len(order)} pins" + (f", {len(sides)} faults, first: {sides[0]}"
                                          if sides else " on the edges of the pin order"))
    report.result("pin layers", not wrong_layers,
                  f"{len(wrong_layers)} faults" + (f", first: {wrong_layers[0]}" if wrong_layers
                                                   else ", every pin on its edge's layer"))

    out_of_order = []
    for edge in EDGES:
        expected = [port for e, port in order if e == edge and port in signal]
        actual = [port for _, port in sorted(placed[edge])]
        if actual != expected:
            first = next(i for i, (a, b) in enumerate(zip(actual, expected)) if a != b)
            out_of_order.append(f"{edge} edge at {actual[first]}, expected {expected[first]}")
    report.result("pin order", not out_of_order,
                  "counter-clockwise order of the pin-order file"
                  + (f": {out_of_order[0]}" if out_of_order else " on every edge"))
    return report.finish()


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def read_boundary(path, mode, corner):
    """Worst slack of each port group, in ps, or None for no timed path."""
    groups = {}
    slacks = {}
    header = {}
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            fields = raw.rstrip("\n").split("\t")
            if fields[0] in ("mode", "corner") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "group" and len(fields) == 3:
                groups[fields[1]] = fields[2].split()
            elif fields[0] == "slack" and len(fields) == 4 and fields[3] == "none":
                slacks[(fields[1], fields[2])] = None
            elif fields[0] == "slack" and len(fields) == 5:
                slacks[(fields[1], fields[2])] = (float(fields[3]), fields[4])
            else:
                raise ValueError(f"{path}, line {number}: unread line '{raw.strip()}'")
    if header != {"mode": mode, "corner": corner}:
        raise ValueError(f"{path}: made for {header}, not {mode} {corner}")
    for group in groups:
        for check in ("setup", "hold"):
            if (group, check) not in slacks:
                raise ValueError(f"{path}: no {check} line for {group}")
    if not groups:
        raise ValueError(f"{path}: no port groups")
    return groups, slacks


def port_group(port, groups):
    for group, patterns in groups.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return None


def read_signoff(folder, mode, corner, groups):
    """Worst slack of each port group in sign-off's endpoint list, in ps.

    Each row holds an endpoint's worst path. A row counts for the output
    port that it ends at, or for the input port that it starts from.
    """
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    worst = {}
    rows = 0
    with open(path) as table:
        for number, raw in enumerate(table, 1):
            fields = raw.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise ValueError(f"{path}, line {number}: unread slack row")
            rows += 1
            check = "setup" if fields[1] == "max" else "hold"
            port = fields[5] if fields[3] == "1" else fields[6]
            if "/" in port:
                continue
            group = port_group(port, groups)
            if group is None:
                continue
            slack = float(fields[4]) * 1000.0
            key = (group, check)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, port)
    if rows == 0:
        raise ValueError(f"{path}: no slack rows")
    return worst


def signoff_items(folder):
    with open(os.path.join(folder, "report.json")) as report:
        data = json.load(report)
    slack = data["checks"]["slack"]
    return data.get("verdict", "?"), slack["status"], {item["name"] for item in slack["items"]}


def check_timing(args):
    report = Report("timing")
    try:
        verdict, status, items = signoff_items(args.signoff)
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.result("sign-off report", False, f"{args.signoff}: {error}")
        return report.finish()
    print(f"sign-off {args.signoff}: verdict {verdict}, slack check {status}")
    print(f"tolerance +{OPTIMISM_PS:g} / -{PESSIMISM_PS:g} ps, difference = black box - sign-off")
    print(f"{'mode':6} {'corner':8} {'group':10} {'check':6} "
          f"{'black box':>10} {'sign-off':>10} {'diff':>7}  ports")

    for mode in MODES:
        for corner, signoff_corner in CORNERS.items():
            label = f"{mode}/{corner}"
            missing = [name for name in (f"setup/{mode}/{signoff_corner}", f"hold/{mode}/{signoff_corner}")
                       if name not in items]
            if missing:
                report.result(label, False, f"sign-off report has no item {missing[0]}")
                continue
            try:
                groups, boundary = read_boundary(
                    os.path.join(args.boundary, f"{mode}_{corner}.tsv"), mode, corner)
                signoff = read_signoff(args.signoff, mode, signoff_corner, groups)
            except (OSError, ValueError) as error:
                report.result(label, False, str(error))
                continue
            for group in groups:
                for check in ("setup", "hold"):
                    model = boundary[(group, check)]
                    signed = signoff.get((group, check))
                    name = f"{label} {group} {check}"
                    if (mode, group) in CUT:
                        ok = model is None and signed is None
                        print(f"{mode:6} {corner:8} {group:10} {check:6} "
                              f"{'cut' if model is None else f'{model[0]:.2f}':>10} "
                              f"{'cut' if signed is None else f'{signed[0]:.2f}':>10}")
                        if not ok:
                            report.result(name, False, "the constraints cut this group, "
                                          "yet a path is timed")
                        else:
                            report.passed += 1
                        continue
                    if model is None or signed is None:
                        side = "black box" if model is None else "sign-off"
                        report.result(name, False, f"no timed path in the {side} figures")
                        continue
                    difference = model[0] - signed[0]
                    ok = -PESSIMISM_PS <= difference <= OPTIMISM_PS
                    print(f"{mode:6} {corner:8} {group:10} {check:6} {model[0]:10.2f} "
                          f"{signed[0]:10.2f} {difference:+7.2f}  {model[1]} / {signed[1]}"
                          + ("" if ok else "  FAIL"))
                    if ok:
                        report.passed += 1
                    else:
                        report.result(name, False, f"{difference:+.2f} ps from sign-off, "
                                      f"beyond +{OPTIMISM_PS:g} / -{PESSIMISM_PS:g} ps")
    return report.finish()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the hand-off views of one revision.")
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="LEF pins against the pin-order file")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--pins", required=True)
    pins.add_argument("--settings", required=True)

    timing = commands.add_parser("timing", help="black-box port slack against sign-off")
    timing.add_argument("--boundary", required=True, help="folder of the black-box reports")
    timing.add_argument("--signoff", required=True, help="sign-off output folder")

    args = parser.parse_args(argv)
    if args.command == "pins":
        return check_pins(args)
    return check_timing(args)


if __name__ == "__main__":
    sys.exit(main())
