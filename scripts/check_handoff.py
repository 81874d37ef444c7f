#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views against pin order and sign-off timing
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import subprocess
import sys
from collections import defaultdict

# The black-box model may read at most OPTIMISM_PS more slack than the
# layout at any port, since a model that hides a miss at the chip is the
# fault to catch, and at most PESSIMISM_PS less. The model is written from
# the layout's own extraction and knows only the mean clock arrival, while
# the reference is sign-off's timer on sign-off's export of the layout and
# counts each budget from the one register nearest to that mean.
OPTIMISM_PS = 10.0
PESSIMISM_PS = 20.0

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The functional constraints cut every path of the scan ports, and both modes
# cut the hold checks of the resets, so these must have no timed path on
# either side.
CUT = {("func", "scan", "setup"), ("func", "scan", "hold"),
       ("func", "reset", "hold"), ("shift", "reset", "hold")}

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

    def fail(self, name, faults):
        """One failed check with each of its faults on a line."""
        for fault in faults:
            print(f"FAIL {name}: {fault}")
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

def read_ports(path, keys, mode, corner):
    """Header lines, port groups and the worst setup and hold slack of every
    port, in ps, or None for no timed path."""
    header = {}
    groups = {}
    ports = defaultdict(dict)
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            fields = raw.rstrip("\n").split("\t")
            if fields[0] in keys and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "group" and len(fields) == 3:
                groups[fields[1]] = fields[2].split()
            elif fields[0] == "port" and len(fields) == 5 and fields[3] in CHECKS and fields[4] == "none":
                ports[fields[1]][fields[3]] = None
            elif fields[0] == "port" and len(fields) == 6 and fields[3] in CHECKS:
                try:
                    ports[fields[1]][fields[3]] = float(fields[4])
                except ValueError:
                    raise ValueError(f"{path}, line {number}: slack '{fields[4]}' is no number") from None
            else:
                raise ValueError(f"{path}, line {number}: unread line '{raw.strip()}'")
    made_for = {key: header.get(key) for key in ("mode", "corner")}
    if made_for != {"mode": mode, "corner": corner}:
        raise ValueError(f"{path}: made for {made_for}, not {mode} {corner}")
    for key in keys:
        if key not in header:
            raise ValueError(f"{path}: names no {key}")
    if not ports:
        raise ValueError(f"{path}: no ports")
    for port, checks in ports.items():
        if set(checks) != set(CHECKS):
            raise ValueError(f"{path}: {port} lacks a setup or hold line")
    return header, groups, dict(ports)


def read_boundary(path, mode, corner):
    """Port groups and the slack of every port of the black box."""
    _, groups, ports = read_ports(path, ("mode", "corner"), mode, corner)
    if not groups:
        raise ValueError(f"{path}: no port groups")
    return groups, ports


def read_layout(path, mode, corner):
    """Slack of every port on the layout, and the files that were timed."""
    header, groups, ports = read_ports(path, ("mode", "corner", "layout", "parasitics"), mode, corner)
    if groups:
        raise ValueError(f"{path}: port groups belong in the black-box report")
    return ports, header


def port_group(port, groups):
    for group, patterns in groups.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return None


def check_timed_files(path, header, signoff, signoff_corner):
    """The reference timed the layout and parasitics of the sign-off run
    whose report is read."""
    expected = {"layout": os.path.join(signoff, "layout", "final.odb"),
                "parasitics": os.path.join(signoff, "parasitics", f"{signoff_corner}.spef")}
    for key, name in expected.items():
        if os.path.normpath(header[key]) != os.path.normpath(name):
            raise ValueError(f"{path}: timed {header[key]}, not the {key} of the sign-off run, {name}")

    # Sign-off can run again in the shared build folder while the timer reads
    # from it, so the files must predate the report and the timing follow it.
    finished = os.path.getmtime(os.path.join(signoff, "report.json"))
    for name in expected.values():
        if os.path.getmtime(name) > finished:
            raise ValueError(f"{name} was written after the sign-off report")
    if os.path.getmtime(path) < finished:
        raise ValueError(f"{path} was timed before the sign-off report was written")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    """Checksum and source of each file of a hand-off folder."""
    files = {}
    with open(path) as manifest:
        for raw in manifest:
            words = raw.split()
            if len(words) == 4 and len(words[1]) == 64 and not words[0].startswith("#"):
                files[words[0]] = (words[1], words[3])
    for name in ("mcif.odb", "mcif.def"):
        if name not in files:
            raise ValueError(f"{path} lists no {name}")
    return files


SPEF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def check_signed_layout(report, signoff, database, handoff):
    """The revision's database is the hand-off's, whose DEF sign-off passed.

    Returns the slack items that sign-off timed, or None if its report
    cannot be read.
    """
    try:
        with open(os.path.join(signoff, "report.json")) as stream:
            data = json.load(stream)
        verdict = data.get("verdict", "?")
        slack = data["checks"]["slack"]
        items = {item["name"] for item in slack["items"]}
        signed = {os.path.normpath(name): digest for name, digest in data["inputs"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.result("sign-off report", False, f"{signoff}: {error}")
        return None
    print(f"sign-off {signoff}: verdict {verdict}, slack check {slack.get('status', '?')}")

    problems = []
    if verdict != "PASS":
        problems.append(f"sign-off gave {verdict}, not PASS")
    try:
        files = read_manifest(os.path.join(handoff, "manifest.txt"))
        database_sum = sha256(database)
    except (OSError, ValueError) as error:
        report.result("signed layout", False, str(error))
        return items
    def_sum, def_source = files["mcif.def"]
    if os.path.normpath(def_source) not in signed:
        problems.append(f"sign-off read no {def_source}")
    elif signed[os.path.normpath(def_source)] != def_sum:
        problems.append(f"{def_source} of the hand-off folder is not the DEF that sign-off passed")
    if database_sum != files["mcif.odb"][0]:
        problems.append(f"{database} is not the database of the hand-off folder")

    # Sign-off records no checksum of the parasitics it extracts, so the
    # copies are held to its folder's files, written before its report
    finished = os.path.getmtime(os.path.join(signoff, "report.json"))
    for corner, signoff_corner in SPEF_CORNERS.items():
        name = f"mcif_{corner}.spef"
        extracted = os.path.join(signoff, "parasitics", f"{signoff_corner}.spef")
        if name not in files:
            problems.append(f"the manifest lists no {name}")
            continue
        try:
            extracted_sum = sha256(extracted)
            written = os.path.getmtime(extracted)
        except OSError as error:
            problems.append(str(error))
            continue
        if extracted_sum != files[name][0]:
            problems.append(f"{name} of the hand-off folder is not sign-off's {extracted}")
        elif written > finished:
            problems.append(f"{extracted} was written after the sign-off report")
    report.result("signed layout", not problems,
                  "; ".join(problems) if problems
                  else f"{database} is the hand-off's, sign-off passed its {def_source}, "
                  f"and its parasitics are the hand-off's")
    return items


def worst_port(figures, ports, check):
    """Worst slack and its port among the ports, or None for no timed path."""
    timed = [(figures[port][check], port) for port in ports
             if port in figures and figures[port][check] is not None]
    return min(timed) if timed else None


def compare_group(mode, group, check, ports, boundary, layout, names=("black box", "layout"), untimed=frozenset()):
    """Faults of the group's ports in one check, and the port difference
    nearest its bound as (difference, port), or None. The names are those of
    the two reports, the one judged first."""
    left, right = names
    cut = (mode, group, check) in CUT
    faults = []
    differences = []
    for port in ports:
        if port not in boundary:
            faults.append(f"{port} is not in the {left} report")
            continue
        if port not in layout:
            faults.append(f"{port} is not in the {right} report")
            continue
        model = boundary[port][check]
        timed = layout[port][check]
        if cut:
            if model is not None or timed is not None:
                side = left if model is not None else right
                faults.append(f"the constraints cut this group, yet the {side} times {port}")
        elif model is None and timed is not None:
            faults.append(f"{port} has no timed path in the {left}, {timed:.2f} ps in the {right}")
        elif timed is None and model is not None:
            faults.append(f"{port} has no timed path in the {right}, {model:.2f} ps in the {left}")
        elif model is None and timed is None:
            if port not in untimed:
                faults.append(f"{port} has no timed path in either report and is not on the list of untimed ports")
            continue
        elif port in untimed:
            faults.append(f"{port} is on the list of untimed ports, yet timed in both reports")
        else:
            difference = model - timed
            differences.append((difference, port))
            if not -PESSIMISM_PS <= difference <= OPTIMISM_PS:
                faults.append(f"{difference:+.2f} ps from the {right} at {port}, "
                              f"beyond +{OPTIMISM_PS:g} / -{PESSIMISM_PS:g} ps")

    if not cut and worst_port(boundary, ports, check) is None and worst_port(layout, ports, check) is None:
        faults.append(f"no timed path in the {left} or {right} figures")
    nearest = max(differences, default=None,
                  key=lambda item: item[0] / OPTIMISM_PS if item[0] > 0 else -item[0] / PESSIMISM_PS)
    return faults, nearest


def read_untimed(path):
    """Ports that no path reaches in either mode, one a line."""
    ports = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise ValueError(f"{path}, line {number}: unread line '{line.strip()}'")
            ports.update(words)
    if not ports:
        raise ValueError(f"{path}: no port")
    return frozenset(ports)


def compare_views(report, compared, left_name, right_name, untimed):
    """Port-by-port comparison of two reports for each mode and corner, with
    the table of each group's worst port on either side and the port
    difference nearest its bound."""
    names = list(dict.fromkeys(group for groups, _, _ in compared.values() for group in groups))
    print(f"tolerance +{OPTIMISM_PS:g} / -{PESSIMISM_PS:g} ps, difference = {left_name} - {right_name}, "
          "nearest = the port difference nearest its bound")
    print(f"{'mode':6} {'corner':8} {'group':10} {'check':6} "
          f"{left_name:>10} {right_name:>10} {'diff':>7}  {'worst ports':34} {'nearest':>7}  port")
    for (mode, corner), (groups, boundary, layout) in compared.items():
        label = f"{mode}/{corner}"
        members = defaultdict(list)
        loose = []
        for port in sorted(set(boundary) | set(layout)):
            group = port_group(port, groups)
            if group is None:
                loose.append(port)
            else:
                members[group].append(port)
        if loose:
            report.result(label, False, f"{len(loose)} ports are in no group of the black-box report, "
                          f"first {loose[0]}")

        for group in names:
            if group not in groups:
                report.result(f"{label} {group}", False, "the black-box report has no such group")
                continue
            ports = members[group]
            for side, figures in ((left_name, boundary), (right_name, layout)):
                if not any(port in figures for port in ports):
                    report.result(f"{label} {group}", False, f"the {side} report has no port of the group")
                    break
            else:
                for check in CHECKS:
                    name = f"{label} {group} {check}"
                    faults, nearest = compare_group(mode, group, check, ports, boundary, layout,
                                                    (left_name, right_name), untimed)
                    model = worst_port(boundary, ports, check)
                    timed = worst_port(layout, ports, check)
                    blank = "cut" if (mode, group, check) in CUT else "none"
                    row = (f"{mode:6} {corner:8} {group:10} {check:6} "
                           f"{blank if model is None else f'{model[0]:.2f}':>10} "
                           f"{blank if timed is None else f'{timed[0]:.2f}':>10}")
                    if model is not None and timed is not None:
                        row += f" {model[0] - timed[0]:+7.2f}  {model[1] + ' / ' + timed[1]:34}"
                    if nearest is not None:
                        row += f" {nearest[0]:+7.2f}  {nearest[1]}"
                    print(row + ("  FAIL" if faults else ""))
                    if faults:
                        report.fail(name, faults)
                    else:
                        report.passed += 1


def check_timing(args):
    report = Report("timing")
    items = check_signed_layout(report, args.signoff, args.database, args.handoff)
    if items is None:
        return report.finish()

    compared = {}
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
                path = os.path.join(args.layout, f"layout_{mode}_{corner}.tsv")
                layout, header = read_layout(path, mode, corner)
                check_timed_files(path, header, args.signoff, signoff_corner)
            except (OSError, ValueError) as error:
                report.result(label, False, str(error))
                continue
            compared[(mode, corner)] = (groups, boundary, layout)

    try:
        untimed = read_untimed(args.untimed)
    except (OSError, ValueError) as error:
        report.result("untimed ports", False, str(error))
        return report.finish()
    compare_views(report, compared, "black box", "layout", untimed)
    return report.finish()


def read_chip(path, view, mode, corner):
    """Slack of every port in the chip wrapper, and the report's header."""
    keys = ("mode", "corner", "view", "constraints", "model" if view == "model" else "parasitics")
    header, groups, ports = read_ports(path, keys, mode, corner)
    if header["view"] != view:
        raise ValueError(f"{path}: made for the {header['view']} view, not the {view} view")
    if groups:
        raise ValueError(f"{path}: port groups belong in the black-box report")
    return ports, header


def check_chip(args):
    """The model against the final netlist with sign-off's parasitics, both
    in a chip wrapper under the hand-off constraints."""
    report = Report("chip")
    compared = {}
    for mode in MODES:
        for corner, signoff_corner in CORNERS.items():
            label = f"{mode}/{corner}"
            try:
                groups, _ = read_boundary(os.path.join(args.boundary, f"{mode}_{corner}.tsv"), mode, corner)
                model, model_header = read_chip(os.path.join(args.chip, f"chip_model_{mode}_{corner}.tsv"),
                                                "model", mode, corner)
                path = os.path.join(args.chip, f"chip_netlist_{mode}_{corner}.tsv")
                netlist, header = read_chip(path, "netlist", mode, corner)
                expected = os.path.join(args.signoff, "parasitics", f"{signoff_corner}.spef")
                if os.path.normpath(header["parasitics"]) != os.path.normpath(expected):
                    raise ValueError(f"{path}: timed {header['parasitics']}, not the parasitics "
                                     f"of the sign-off run, {expected}")
                finished = os.path.getmtime(os.path.join(args.signoff, "report.json"))
                if os.path.getmtime(expected) > finished:
                    raise ValueError(f"{expected} was written after the sign-off report")
                name = "mcif" if mode == "func" else "mcif_shift"
                library = os.path.join(args.handoff, f"{name}_{corner}.lib")
                model_path = os.path.join(args.chip, f"chip_model_{mode}_{corner}.tsv")
                if os.path.normpath(model_header["model"]) != os.path.normpath(library):
                    raise ValueError(f"{model_path}: timed {model_header['model']}, not the model "
                                     f"of the hand-off folder, {library}")
                constraints = os.path.join(args.handoff, f"{name}_{corner}_chip.sdc")
                for timed, header_of in ((model_path, model_header), (path, header)):
                    if os.path.normpath(header_of["constraints"]) != os.path.normpath(constraints):
                        raise ValueError(f"{timed}: timed under {header_of['constraints']}, not the chip "
                                         f"constraints of the hand-off folder, {constraints}")
                    if os.path.getmtime(timed) < max(finished, os.path.getmtime(library)):
                        raise ValueError(f"{timed} is older than the sign-off report or the model")
            except (OSError, ValueError) as error:
                report.result(label, False, str(error))
                continue
            compared[(mode, corner)] = (groups, model, netlist)
    try:
        untimed = read_untimed(args.untimed)
    except (OSError, ValueError) as error:
        report.result("untimed ports", False, str(error))
        return report.finish()
    compare_views(report, compared, "model", "netlist", untimed)
    return report.finish()


# ----------------------------------------------------------------------------
# Clock tree arcs
# ----------------------------------------------------------------------------

# A clock tree arc has no safe side: the chip balances its own tree against
# the block's latency, so a latency off either way skews the block against
# the chip. The arcs are held to the tighter of the two port bounds.
TREE_PS = OPTIMISM_PS
TREE_KINDS = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}


def read_tree(path, mode, corner):
    """Clock latency from each clock port to the registers, as
    {(port, source edge, end edge, min or max): (latency, port slew)}, and
    the report's header."""
    keys = ("mode", "corner", "layout", "parasitics")
    header = {}
    tree = {}
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            fields = raw.rstrip("\n").split("\t")
            if fields[0] in keys and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif (fields[0] == "tree" and len(fields) == 8 and fields[3] in ("rise", "fall")
                    and fields[4] in ("rise", "fall") and fields[5] in ("min", "max")):
                try:
                    value = (float(fields[6]), float(fields[7]))
                except ValueError:
                    raise ValueError(f"{path}, line {number}: latency or slew is no number") from None
                key = (fields[1], fields[3], fields[4], fields[5])
                if key in tree:
                    raise ValueError(f"{path}, line {number}: a second line for {' '.join(key)}")
                tree[key] = value
            else:
                raise ValueError(f"{path}, line {number}: unread line '{raw.strip()}'")
    made_for = {key: header.get(key) for key in ("mode", "corner")}
    if made_for != {"mode": mode, "corner": corner}:
        raise ValueError(f"{path}: made for {made_for}, not {mode} {corner}")
    for key in keys:
        if key not in header:
            raise ValueError(f"{path}: names no {key}")
    if not tree:
        raise ValueError(f"{path}: no clock latency")
    return tree, header


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def table_values(table):
    """The values of a table group, read from its values attribute, which
    may run over several lines."""
    text = ""
    inside = False
    for item in table.items:
        if not isinstance(item, str):
            continue
        if item.lstrip().startswith("values"):
            inside = True
            item = item.split("values", 1)[1]
        if inside:
            text += item.replace("\\", " ").replace("(", " ").replace(")", " ").replace(";", " ")
            if item.rstrip().endswith(");"):
                break
    if not inside:
        raise ValueError(f"table {table.name} has no values")
    return numbers(text)


def complex_attribute(group, key):
    """The text inside the brackets of a complex attribute such as
    index_1("0, 5, 10"), or None."""
    for item in group.items:
        if isinstance(item, str) and item.strip().startswith(key):
            rest = item.strip()[len(key):].strip()
            if rest.startswith("(") and rest.endswith(");"):
                return rest[1:-2]
            raise ValueError(f"{key} of {group.name} is not on one line")
    return None


def read_model_tree(path):
    """Clock tree arcs of a model, as {(pin, source edge, end edge, min or
    max): (slew axis, values)}."""
    from correct_model import Group, all_pins, parse, the_cell
    _, library = parse(path)
    cell = the_cell(library, path)
    templates = {}
    for group in library.items:
        if isinstance(group, Group) and group.kind == "lu_table_template":
            variables = [group.attribute(f"variable_{index}") for index in (1, 2, 3)]
            templates[group.name] = (variables, complex_attribute(group, "index_1"))
    arcs = {}
    for pin in all_pins(cell):
        for timing in pin.groups("timing"):
            side = TREE_KINDS.get(timing.attribute("timing_type"))
            if side is None:
                continue
            sense = timing.attribute("timing_sense")
            if sense not in ("positive_unate", "negative_unate"):
                raise ValueError(f"{path}: clock tree arc of {pin.name} has sense {sense}")
            for table in timing.items:
                if not (isinstance(table, Group) and table.kind in ("cell_rise", "cell_fall")):
                    continue
                end = "rise" if table.kind == "cell_rise" else "fall"
                source = end if sense == "positive_unate" else ("fall" if end == "rise" else "rise")
                values = table_values(table)
                if table.name == "scalar":
                    axis = [0.0]
                else:
                    if table.name not in templates:
                        raise ValueError(f"{path}: no template {table.name}")
                    variables, index = templates[table.name]
                    own_index = complex_attribute(table, "index_1")
                    if variables[1:] != [None, None] or variables[0] != "input_net_transition":
                        raise ValueError(f"{path}: clock tree table {table.name} of {pin.name} is not "
                                         f"indexed by input transition alone")
                    axis = numbers(own_index or index or "")
                if len(axis) != len(values) or not values:
                    raise ValueError(f"{path}: clock tree table of {pin.name} has {len(values)} values "
                                     f"for {len(axis)} slews")
                key = (pin.name, source, end, side)
                if key in arcs:
                    raise ValueError(f"{path}: a second {side} clock tree arc {source} -> {end} on {pin.name}")
                arcs[key] = (axis, values)
    return arcs


def look_up(axis, values, slew):
    """Linear interpolation in a table of one variable, extrapolated beyond
    its ends as the timers do."""
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if slew <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (slew - low) / (high - low)
    raise ValueError("empty table")


def check_tree(args):
    """The models' clock tree arcs against the latency that sign-off's timer
    gives the layout from each clock port."""
    report = Report("tree")
    print(f"clock tree tolerance +/-{TREE_PS:g} ps, difference = model - layout, at the port slew of the layout")
    print(f"{'mode':6} {'corner':8} {'port':8} {'edges':12} {'side':4} {'slew':>7} "
          f"{'model':>9} {'layout':>9} {'diff':>7}")
    for mode in MODES:
        for corner, signoff_corner in CORNERS.items():
            label = f"{mode}/{corner}"
            name = "mcif" if mode == "func" else "mcif_shift"
            try:
                path = os.path.join(args.layout, f"tree_{mode}_{corner}.tsv")
                tree, header = read_tree(path, mode, corner)
                check_timed_files(path, header, args.signoff, signoff_corner)
                library = os.path.join(args.handoff, f"{name}_{corner}.lib")
                arcs = read_model_tree(library)
                if os.path.getmtime(path) < os.path.getmtime(library):
                    raise ValueError(f"{path} is older than the model {library}")
            except (OSError, ValueError) as error:
                report.result(label, False, str(error))
                continue
            faults = []
            for key in sorted(set(tree) | set(arcs)):
                port, source, end, side = key
                edges = f"{source} -> {end}"
                if key not in arcs:
                    faults.append(f"tree {port} {side} {source} {end}: the model has no {side} clock tree "
                                  f"arc {edges}, the layout {tree[key][0]:.2f} ps")
                    continue
                if key not in tree:
                    faults.append(f"tree {port} {side} {source} {end}: the layout has no {side} latency "
                                  f"{edges}, the model has an arc")
                    continue
                latency, slew = tree[key]
                model = look_up(*arcs[key], slew)
                difference = model - latency
                bad = abs(difference) > TREE_PS
                print(f"{mode:6} {corner:8} {port:8} {edges:12} {side:4} {slew:7.2f} {model:9.2f} "
                      f"{latency:9.2f} {difference:+7.2f}" + ("  FAIL" if bad else ""))
                if bad:
                    faults.append(f"tree {port} {side} {source} {end}: {difference:+.2f} ps from the layout, "
                                  f"beyond +/-{TREE_PS:g} ps")
            if faults:
                report.fail(label, faults)
            else:
                report.passed += 1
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

    timing = commands.add_parser("timing", help="black-box port slack against the layout's")
    timing.add_argument("--boundary", required=True, help="folder of the black-box reports")
    timing.add_argument("--layout", required=True, help="folder of the layout's port reports")
    timing.add_argument("--database", required=True, help="layout database of the revision")
    timing.add_argument("--handoff", required=True, help="hand-off folder with its manifest")
    timing.add_argument("--signoff", required=True, help="sign-off output folder")
    timing.add_argument("--untimed", required=True, help="list of the ports that no path reaches")

    tree = commands.add_parser("tree", help="clock tree arcs of the models against the layout's latency")
    tree.add_argument("--layout", required=True, help="folder of the layout's clock tree reports")
    tree.add_argument("--signoff", required=True, help="sign-off output folder")
    tree.add_argument("--handoff", required=True, help="hand-off folder whose models are read")

    chip = commands.add_parser("chip", help="model against the netlist in a chip wrapper")
    chip.add_argument("--boundary", required=True, help="folder of the black-box reports, for the port groups")
    chip.add_argument("--chip", required=True, help="folder of the wrapper reports")
    chip.add_argument("--signoff", required=True, help="sign-off output folder")
    chip.add_argument("--handoff", required=True, help="hand-off folder whose models were timed")
    chip.add_argument("--untimed", required=True, help="list of the ports that no path reaches")

    args = parser.parse_args(argv)
    if args.command == "pins":
        return check_pins(args)
    if args.command == "chip":
        return check_chip(args)
    if args.command == "tree":
        return check_tree(args)
    return check_timing(args)


if __name__ == "__main__":
    sys.exit(main())
