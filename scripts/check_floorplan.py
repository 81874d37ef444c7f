#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed DEF
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

# Targets: utilization 48 %, macro channels of at least 12 um, and no macro
# in the 15 um band on the west edge or in the last 60 um of the south edge
TARGET_UTILIZATION = 48.0
MIN_CHANNEL = 12.0
WEST_BAND = 15.0
SOUTH_KEEPOUT = 60.0
# Placement check of ASAP7: a tap within 30 um along the row
TAP_LIMIT = 30.0
# Every scan chain within this share of the mean length
CHAIN_SPREAD = 0.05
LATCH_PREFIXES = ("DLL", "DHL")

SETTINGS = [
    "die_height", "die_width", "core_margin", "site_width", "row_height",
    "tech_lef", "cell_lefs", "macro_lefs", "sram_line", "sram_vector",
    "tap_cell", "routing_layer_max", "scan_chains", "scan_in_port",
    "scan_out_port", "scan_no_end",
]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    """Sources the flow settings in tclsh and returns the values used here."""
    lines = [f"source {{{os.path.abspath(path)}}}"]
    for name in SETTINGS:
        lines.append(f'puts "{name}=[join ${name} \\x1f]"')
    result = subprocess.run(["tclsh"], input="\n".join(lines), text=True,
                            capture_output=True, check=False)
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: settings: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.split("\x1f") if "\x1f" in value else value
    for name in ("cell_lefs", "macro_lefs", "scan_no_end"):
        if isinstance(values[name], str):
            values[name] = [values[name]] if values[name] else []
    for name in ("die_height", "die_width", "core_margin", "site_width", "row_height"):
        values[name] = float(values[name])
    values["scan_chains"] = int(values["scan_chains"])
    return values


def read_lefs(paths):
    """Size, class, pin directions and signal pin box of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for raw in lef:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {},
                                   "pin_box": None}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT" and \
                        cells[name]["pins"][pin]["use"] == "SIGNAL":
                    box = tuple(float(v) for v in words[1:5])
                    old = cells[name]["pin_box"]
                    cells[name]["pin_box"] = box if old is None else (
                        min(old[0], box[0]), min(old[1], box[1]),
                        max(old[2], box[2]), max(old[3], box[3]))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_pin_order(path):
    order = []
    with open(path) as pins:
        for raw in pins:
            line = raw.split("#", 1)[0].strip()
            if line:
                edge, port = line.split()
                order.append((edge, port))
    return order


def statements(text):
    """DEF statements of a section, each from '-' up to its ';'."""
    return [s.strip() for s in re.split(r";\s*\n", text) if s.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["scale"] = scale

    points = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    design["die"] = [(int(x) / scale, int(y) / scale)
                     for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]

    design["rows"] = []
    for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) "
                             r"STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)), int(match.group(3))
        count, step = int(match.group(5)), int(match.group(7))
        design["rows"].append((match.group(1), x / scale, y / scale,
                               (x + count * step) / scale))

    design["components"] = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    design["pins"] = {}
    for item in statements(section(text, "PINS")):
        words = item.split()
        use = re.search(r"\+ USE (\S+)", item)
        boxes = []
        for port in re.split(r"\+ PORT", item):
            layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if layer and placed:
                rect = [int(v) for v in layer.group(2, 3, 4, 5)]
                origin = (int(placed.group(2)), int(placed.group(3)))
                box = orient_rect(rect, placed.group(4))
                boxes.append((layer.group(1), tuple(
                    (v + origin[i % 2]) / scale for i, v in enumerate(box))))
        design["pins"][words[1]] = {"use": use.group(1) if use else "SIGNAL", "boxes": boxes}

    design["blockages"] = []
    for match in re.finditer(r"-\s*PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES"), re.S):
        design["blockages"].append(tuple(int(v) / scale for v in match.groups()))

    design["vias"] = read_vias(section(text, "VIAS"), scale)
    design["special_wires"] = read_wiring(section(text, "SPECIALNETS"), scale, design["vias"])

    design["nets"] = {}
    nets_text = section(text, "NETS")
    design["net_wires"] = read_wiring(nets_text, scale, design["vias"])
    for item in statements(nets_text):
        name = item.split()[1]
        head = item.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return design


def orient_rect(rect, orient):
    x1, y1, x2, y2 = rect
    corners = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }
    return corners[orient]


def read_vias(text, scale):
    """Half extents of each via of the DEF, from its rules or rectangles."""
    vias = {}
    for item in statements(text):
        name = item.split()[1]
        rects = re.findall(r"RECT \S+ \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if rects:
            half_x = max(max(abs(int(r[0])), abs(int(r[2]))) for r in rects)
            half_y = max(max(abs(int(r[1])), abs(int(r[3]))) for r in rects)
        else:
            cut = [int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", item).groups()]
            spacing = [int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", item).groups()]
            enclosure = [int(v) for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item).groups()]
            rows, cols = [int(v) for v in re.search(r"ROWCOL (\d+) (\d+)", item).groups()]
            array_x = cols * cut[0] + (cols - 1) * spacing[0]
            array_y = rows * cut[1] + (rows - 1) * spacing[1]
            half_x = array_x / 2 + max(enclosure[0], enclosure[2])
            half_y = array_y / 2 + max(enclosure[1], enclosure[3])
        vias[name] = (half_x / scale, half_y / scale)
    return vias


def read_wiring(text, scale, vias):
    """Boxes of every wire and via: (layer, x1, y1, x2, y2)."""
    shapes = []
    for item in statements(text):
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(?=M\d|V\d|Pad)", item)[1:]:
            words = part.split()
            layer = words[0]
            width = int(words[1]) / scale if len(words) > 1 and words[1].isdigit() else 0.1
            last = None
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w.\[\]]*)", part[len(layer):]):
                if match.group(3):
                    token = match.group(3)
                    if token in vias and last:
                        half_x, half_y = vias[token]
                        shapes.append((layer, last[0] - half_x, last[1] - half_y,
                                       last[0] + half_x, last[1] + half_y))
                    continue
                x = last[0] if match.group(1) == "*" else int(match.group(1)) / scale
                y = last[1] if match.group(2) == "*" else int(match.group(2)) / scale
                if last:
                    shapes.append((layer, min(x, last[0]) - width / 2, min(y, last[1]) - width / 2,
                                   max(x, last[0]) + width / 2, max(y, last[1]) + width / 2))
                last = (x, y)
    return shapes


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def core_polygon(settings):
    """The L-shaped core, derived from the settings as the floorplan does."""
    site = round(settings["site_width"] * 1000)
    row = round(settings["row_height"] * 1000)
    margin = round(settings["core_margin"] * 1000)
    die_x = round(settings["die_width"] * 1000)
    die_y = round(settings["die_height"] * 1000)
    x1 = y1 = margin
    x2 = x1 + (die_x - margin - x1) // site * site
    y2 = y1 + (die_y - margin - y1) // row * row
    xn = x1 + (die_x // 2 - margin - x1) // site * site
    yn = y1 + (die_y // 2 - margin - y1) // row * row
    return tuple(v / 1000 for v in (x1, y1, x2, y2, xn, yn))


def component_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def in_notch(box, width, height):
    x1, y1, x2, y2 = box
    return x2 > width / 2 + 1e-6 and y2 > height / 2 + 1e-6 and x1 < width and y1 < height


def inside_l(box, polygon):
    x1, y1, x2, y2, xn, yn = polygon
    bx1, by1, bx2, by2 = box
    eps = 1e-6
    if bx1 < x1 - eps or by1 < y1 - eps or bx2 > x2 + eps or by2 > y2 + eps:
        return False
    return not (bx2 > xn + eps and by2 > yn + eps)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_utilization(design, cells, settings, tolerance, report):
    polygon = core_polygon(settings)
    x1, y1, x2, y2, xn, yn = polygon
    core = (x2 - x1) * (y2 - y1) - (x2 - xn) * (y2 - yn)
    used = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in cells:
            report.result("utilization", False, f"no LEF for {master}")
            return
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = cells[master]["size"]
        used += width * height
    utilization = 100 * used / core
    ok = abs(utilization - TARGET_UTILIZATION) <= tolerance
    report.result("utilization", ok,
                  f"{utilization:.1f} % of the L-shaped core ({core:.0f} um2), "
                  f"target {TARGET_UTILIZATION:.0f} +- {tolerance:.0f} %")


def check_notch(design, cells, settings, report):
    width, height = settings["die_width"], settings["die_height"]
    found = []
    for name, component in design["components"].items():
        if component["at"] and in_notch(component_box(component, cells), width, height):
            found.append(f"cell {name}")
    for name, row_x1, row_y, row_x2 in design["rows"]:
        if in_notch((row_x1, row_y, row_x2, row_y + settings["row_height"]), width, height):
            found.append(f"row {name}")
    for name, pin in design["pins"].items():
        for layer, box in pin["boxes"]:
            if in_notch(box, width, height):
                found.append(f"pin {name} on {layer}")
    for layer, *box in design["special_wires"] + design["net_wires"]:
        if in_notch(box, width, height):
            found.append(f"{layer} wire at ({box[0]:.2f}, {box[1]:.2f})")
    report.result("notch", not found,
                  f"{len(found)} objects in the notch" + (f", first {found[0]}" if found else ""))


def pin_edge(box, width, height):
    x1, y1, x2, y2 = box
    eps = 0.01
    if x1 <= eps:
        return "west"
    if y1 <= eps:
        return "south"
    if x2 >= width - eps and y2 <= height / 2 + eps:
        return "east"
    if y2 >= height - eps and x1 <= width / 2 + eps:
        return "north"
    return "inner"


def check_pins(design, order, settings, report):
    width, height = settings["die_width"], settings["die_height"]
    signal_pins = {name: pin for name, pin in design["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
    listed = {port for _, port in order}
    problems = []
    missing = sorted(set(signal_pins) - listed)
    extra = sorted(listed - set(signal_pins))
    if missing:
        problems.append(f"not in the pin order: {missing[0]}")
    if extra:
        problems.append(f"not in the layout: {extra[0]}")

    placed = defaultdict(list)
    for edge, port in order:
        pin = signal_pins.get(port)
        if not pin or not pin["boxes"]:
            continue
        box = pin["boxes"][0][1]
        side = pin_edge(box, width, height)
        if side != edge:
            problems.append(f"{port} is on the {side} edge, not the {edge} edge")
        along = {"south": box[0], "east": box[1], "north": -box[0], "west": -box[1]}.get(side, 0)
        placed[edge].append((along, port))

    for edge, pins in placed.items():
        expected = [port for e, port in order if e == edge and port in signal_pins]
        actual = [port for _, port in sorted(pins)]
        if actual != expected:
            first = next(i for i, (a, b) in enumerate(zip(actual, expected)) if a != b)
            problems.append(f"{edge} edge out of order at {actual[first]}")
    report.result("pin sides and order", not problems,
                  f"{len(signal_pins)} pins" + (f", {len(problems)} faults, first: {problems[0]}"
                                                if problems else " on their edges in order"))


def check_keepouts(design, cells, settings, report):
    width = settings["die_width"]
    problems = []
    for name, component in design["components"].items():
        if cells[component["master"]]["class"].startswith("BLOCK") and component["at"]:
            box = component_box(component, cells)
            if box[0] < WEST_BAND - 1e-6:
                problems.append(f"macro {name} in the west band")
            if box[2] > width - SOUTH_KEEPOUT:
                problems.append(f"macro {name} in the south-east keep-out")
    for box in design["blockages"]:
        if box[2] > width - SOUTH_KEEPOUT and box[1] < SOUTH_KEEPOUT:
            problems.append("placement blockage in the south-east keep-out")
    for name, pin in design["pins"].items():
        for _, box in pin["boxes"]:
            if box[1] <= 0.01 and box[2] > width - SOUTH_KEEPOUT and not name.startswith("vo_"):
                problems.append(f"pin {name} in the last {SOUTH_KEEPOUT:.0f} um of the south edge")
    report.result("keep-outs", not problems,
                  f"{WEST_BAND:.0f} um west band and last {SOUTH_KEEPOUT:.0f} um of the south edge"
                  + (f": {problems[0]}" if problems else " clear"))


def check_macros(design, cells, settings, report):
    width, height = settings["die_width"], settings["die_height"]
    macros = {name: c for name, c in design["components"].items()
              if cells[c["master"]]["class"].startswith("BLOCK")}
    boxes = {name: component_box(c, cells) for name, c in macros.items() if c["at"]}
    problems = []
    line = [n for n, c in macros.items() if c["master"] == settings["sram_line"]]
    vector = [n for n, c in macros.items() if c["master"] == settings["sram_vector"]]
    rows = defaultdict(list)
    for name in line:
        rows[round(boxes[name][1], 1)].append(name)
    if len(line) != 12 or sorted(len(r) for r in rows.values()) != [6, 6]:
        problems.append(f"{len(line)} line-store macros in rows of "
                        f"{sorted(len(r) for r in rows.values())}, not two rows of six")
    for name in line + vector:
        if boxes[name][2] > width / 2 + 1e-6:
            problems.append(f"{name} outside the west half")
    for name in vector:
        if boxes[name][1] < height / 2:
            problems.append(f"{name} not in the north half")

    for name, component in macros.items():
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{name} is not upright ({component['orient']})")
            continue
        pin_box = cells[component["master"]]["pin_box"]
        macro_width = cells[component["master"]]["size"][0]
        if pin_box is None:
            continue
        pins_west = pin_box[0] < macro_width - pin_box[2]
        if component["orient"] == "FN":
            pins_west = not pins_west
        x1, y1, x2, y2 = boxes[name]
        strip = (x1 - MIN_CHANNEL, y1, x1, y2) if pins_west else (x2, y1, x2 + MIN_CHANNEL, y2)
        for other, box in boxes.items():
            if other != name and box[0] < strip[2] - 1e-6 and box[2] > strip[0] + 1e-6 \
                    and box[1] < strip[3] - 1e-6 and box[3] > strip[1] + 1e-6:
                problems.append(f"{name} faces {other} across less than {MIN_CHANNEL:.0f} um")
                break
        if strip[0] < 0 or strip[2] > width:
            problems.append(f"{name} faces the die edge")
    report.result("macros", not problems,
                  f"{len(macros)} macros" + (f", {len(problems)} faults, first: {problems[0]}"
                                             if problems else ", upright, pins facing free channels"))


def check_frozen_macros(design, start, cells, report):
    """Every macro of an ECO's start layout stands where it stood, as it stood."""
    def macros(layout):
        return {name: (c["master"], c["at"], c["orient"]) for name, c in layout["components"].items()
                if c["master"] in cells and cells[c["master"]]["class"].startswith("BLOCK")}

    before, after = macros(start), macros(design)
    problems = [f"{name} {'is gone' if name not in after else 'is new' if name not in before else 'moved'}"
                for name in sorted(before.keys() | after.keys()) if before.get(name) != after.get(name)]
    report.result("frozen macros", bool(before) and not problems,
                  f"{len(before)} macros of the start layout" +
                  (f", {len(problems)} changed, first: {problems[0]}" if problems else ", each in its place"))


def check_taps(design, cells, settings, report):
    taps = defaultdict(list)
    for component in design["components"].values():
        if cells[component["master"]]["class"] == "CORE WELLTAP" and component["at"]:
            x, y = component["at"]
            width = cells[component["master"]]["size"][0]
            taps[round(y, 3)].append(x + width / 2)
    bare = []
    far = []
    for name, x1, y, x2 in design["rows"]:
        centers = sorted(c for c in taps[round(y, 3)] if x1 - 1e-6 <= c <= x2 + 1e-6)
        if not centers:
            bare.append(name)
            continue
        gaps = [centers[0] - x1, x2 - centers[-1]]
        gaps += [(b - a) / 2 for a, b in zip(centers, centers[1:])]
        if max(gaps) > TAP_LIMIT:
            far.append(name)
    ok = not bare and not far
    detail = f"{len(design['rows'])} row pieces, {len(bare)} without a tap, " \
             f"{len(far)} with a site over {TAP_LIMIT:.0f} um from one"
    if bare or far:
        detail += f", first {(bare + far)[0]}"
    report.result("taps", ok, detail)


def check_chains(design, cells, settings, report, spares=None, used=()):
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    ports_on = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                ports_on[net].append(pin)
                continue
            net_of[(inst, pin)] = net
            direction = cells[components[inst]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of_port = {port: net for net, ports in ports_on.items() for port in ports}

    def is_scan(inst):
        return components[inst]["master"].startswith("SDF")

    def is_latch(inst):
        return components[inst]["master"].startswith(LATCH_PREFIXES)

    def passes_through(inst):
        master = cells[components[inst]["master"]]
        inputs = [p for p, v in master["pins"].items()
                  if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]
        outputs = [p for p, v in master["pins"].items() if v["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and not is_scan(inst) and not is_latch(inst):
            return outputs[0]
        return None

    def followers(net, seen):
        """Scan inputs, latch inputs and ports that a net reaches through buffers."""
        found = [("PORT", port) for port in ports_on[net]]
        for inst, pin in loads[net]:
            if (is_scan(inst) and pin == "SI") or (is_latch(inst) and pin == "D"):
                found.append((inst, pin))
            else:
                output = passes_through(inst)
                next_net = net_of.get((inst, output)) if output else None
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    found += followers(next_net, seen)
        return found

    domains = {}

    def domain_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if ports_on[net]:
                return ports_on[net][0]
            if net not in drivers:
                return None
            gate, _pin = drivers[net]
            master = components[gate]["master"]
            if master.startswith("ICG"):
                net = net_of.get((gate, "CLK"))
                continue
            output = passes_through(gate)
            if output is None:
                return None
            inputs = [p for p, v in cells[master]["pins"].items()
                      if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]
            net = net_of.get((gate, inputs[0]))
        return None

    problems = []
    chains = []
    in_chain = set()
    lockups = []
    for index in range(settings["scan_chains"]):
        port = f"{settings['scan_in_port']}[{index}]"
        end_port = f"{settings['scan_out_port']}[{index}]"
        net = net_of_port.get(port)
        stages = []
        while net is not None:
            reached = followers(net, {net})
            inputs = [r for r in reached if r[0] != "PORT"]
            if len(inputs) > 1:
                problems.append(f"chain {index} forks after {stages[-1] if stages else port}")
                break
            if not inputs:
                if ("PORT", end_port) not in reached:
                    problems.append(f"chain {index} does not reach {end_port}")
                    stages = []
                break
            inst = inputs[0][0]
            if inst in in_chain:
                problems.append(f"chain {index} runs into {inst} a second time")
                stages = []
                break
            stages.append(inst)
            in_chain.add(inst)
            net = net_of.get((inst, "QN")) or net_of.get((inst, "Q"))
        flops = [inst for inst in stages if is_scan(inst)]
        if not flops:
            if not problems or f"chain {index}" not in problems[-1]:
                problems.append(f"chain {index} holds no flop")
            continue

        # A clock change only through one lockup latch on the launching clock
        clocks = []
        previous = None
        latch = None
        for inst in stages:
            clock = domains.setdefault(inst, domain_of(inst))
            if clock is None:
                problems.append(f"chain {index}: no clock port found for {inst}")
                continue
            if is_latch(inst):
                if previous is None or latch is not None:
                    problems.append(f"chain {index}: latch {inst} is not between two flops")
                elif clock != domains[previous]:
                    problems.append(f"chain {index}: latch {inst} on {clock}, "
                                    f"not on the launching clock {domains[previous]}")
                latch = inst
                continue
            if clocks and clock != clocks[-1]:
                if latch is None:
                    problems.append(f"chain {index} changes from {clocks[-1]} to {clock} "
                                    f"at {inst} without a lockup latch")
                else:
                    lockups.append(f"{latch} ({clocks[-1]} to {clock})")
            elif latch is not None:
                problems.append(f"chain {index}: latch {latch} inside the {clock} domain")
            if not clocks or clock != clocks[-1]:
                clocks.append(clock)
            previous = inst
            latch = None
        if latch is not None:
            problems.append(f"chain {index} ends on latch {latch}")
        if any(fnmatch.fnmatchcase(flops[-1], p) for p in settings["scan_no_end"]):
            problems.append(f"chain {index} ends on {flops[-1]}")
        chains.append((index, "+".join(map(str, clocks)), len(flops)))

    scan_flops = [n for n, c in components.items() if c["master"].startswith("SDF")]
    spare_flops = [n for n in scan_flops if spares and fnmatch.fnmatchcase(n, spares) and n not in used]
    chained_spares = [n for n in spare_flops if n in in_chain]
    if chained_spares:
        problems.append(f"spare flop {chained_spares[0]} in a chain")
    left_out = len(scan_flops) - len(spare_flops) - len([i for i in in_chain if is_scan(i)])
    if left_out:
        problems.append(f"{left_out} scan flops in no chain")

    lengths = [length for _, _, length in chains]
    spreads = []
    if lengths:
        mean = sum(lengths) / len(lengths)
        for index, clock, length in chains:
            if abs(length - mean) > CHAIN_SPREAD * mean:
                problems.append(f"chain {index} holds {length} flops, "
                                f"{100 * (length - mean) / mean:+.1f} % from the mean of {mean:.1f}")
        by_domain = defaultdict(list)
        for _, clock, length in chains:
            by_domain[clock].append(length)
        for clock, group in sorted(by_domain.items(), key=lambda item: -len(item[1])):
            spreads.append(f"{len(group)} on {clock} of {min(group)} to {max(group)}")
    ok = not problems and len(chains) == settings["scan_chains"]
    report.result("scan chains", ok,
                  f"{len(chains)} chains ({'; '.join(spreads)}), "
                  f"lockup latches: {', '.join(lockups) if lockups else 'none'}"
                  + (f", {len(spare_flops)} spare flops left out" if spare_flops else "")
                  + (f", {len(problems)} faults, first: {problems[0]}" if problems else ""))


def check_layers(design, settings, report):
    top = layer_number(settings["routing_layer_max"])
    problems = []
    if top > 7:
        problems.append(f"settings route signals up to {settings['routing_layer_max']}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["boxes"]:
            if layer_number(layer) > 7:
                problems.append(f"pin {name} on {layer}")
    for layer, *_ in design["net_wires"]:
        if layer_number(layer) > 7 and not layer.startswith("V"):
            problems.append(f"signal wire on {layer}")
            break
    report.result("routing layers", not problems,
                  f"signals up to {settings['routing_layer_max']}"
                  + (f": {problems[0]}" if problems else ", nothing above M7"))


def check_rows_inside(design, settings, report):
    polygon = core_polygon(settings)
    outside = [name for name, x1, y, x2 in design["rows"]
               if not inside_l((x1, y, x2, y + settings["row_height"]), polygon)]
    report.result("rows in the L-shaped core", not outside,
                  f"{len(outside)} of {len(design['rows'])} rows outside"
                  + (f", first {outside[0]}" if outside else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def read_used(path):
    """Spare cells that a metal-only change has put to use, one a line."""
    if not path:
        return set()
    with open(path) as listing:
        return {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--frozen-macros", default=None,
                        help="DEF of an ECO's start layout, whose macros must not move")
    parser.add_argument("--tolerance", type=float, default=4.0,
                        help="utilization tolerance in points (default 4, the cells that the "
                             "clock tree and hold repair add after placement)")
    parser.add_argument("--used-spares", default=None,
                        help="file of spare cells that a change has joined to the chains")
    parser.add_argument("--spares", default=None,
                        help="name pattern of spare flops, which belong to no chain")
    args = parser.parse_args(argv)

    settings = read_settings(args.settings)
    cells = read_lefs([settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"])
    design = read_def(args.def_path)
    order = read_pin_order(args.pins)

    unknown = sorted({c["master"] for c in design["components"].values()} - set(cells))
    if unknown:
        print(f"FAIL masters: no LEF for {unknown[0]}")
        print("check_floorplan: 0 passed, 1 failed")
        return 1

    report = Report()
    check_utilization(design, cells, settings, args.tolerance, report)
    check_rows_inside(design, settings, report)
    check_notch(design, cells, settings, report)
    check_pins(design, order, settings, report)
    check_keepouts(design, cells, settings, report)
    check_macros(design, cells, settings, report)
    if args.frozen_macros:
        check_frozen_macros(design, read_def(args.frozen_macros), cells, report)
    check_taps(design, cells, settings, report)
    check_chains(design, cells, settings, report, args.spares, read_used(args.used_spares))
    check_layers(design, settings, report)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
