#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cell list and island coverage of a DEF
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import traceback
from collections import defaultdict

SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACED = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# Kinds that every island holds, by master name. The AO22 stands in for a
# multiplexer, which the LVT libraries lack.
KINDS = {
    "nand2":    r"^NAND2x",
    "nor2":     r"^NOR2x",
    "inverter": r"^INVx",
    "buffer":   r"^BUFx",
    "aoi":      r"^AOI\d",
    "oai":      r"^OAI\d",
    "mux":      r"^AO22x",
    "flop":     r"^SDFHx",
    "tie":      r"^TIE(LO|HI)x",
}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def settings_lefs(path):
    """Cell and macro LEF files that the flow settings name."""
    script = (f"if {{[catch {{source {{{os.path.abspath(path)}}}}} message]}} "
              "{puts stderr $message; exit 1}\n"
              "puts [join [concat $cell_lefs $macro_lefs] \\n]\n")
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, check=False)
    if result.returncode != 0:
        raise ValueError(f"{path}: {result.stderr.strip()}")
    return result.stdout.split()


def read_lefs(paths):
    """Class and size of every macro of the LEF files."""
    cells = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for raw in lef:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    cells[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
    if not cells:
        raise ValueError("no macro in the LEF files")
    return cells


def read_components(path):
    """Components of a DEF as (name, master, x, y, orient), None when unplaced."""
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS section")

    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read component '{statement[:80]}'")
        placed = PLACED.search(statement)
        if placed:
            components.append((words[1], words[2], int(placed.group(2)) / scale,
                               int(placed.group(3)) / scale, placed.group(4)))
        else:
            components.append((words[1], words[2], None, None, None))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS announces {section.group(1)}, "
                         f"holds {len(components)}")
    return components


def size(component, cells):
    name, master = component[0], component[1]
    if master not in cells or cells[master]["size"] is None:
        raise ValueError(f"no LEF size for {master} of {name}")
    return cells[master]["size"]


def center(component, cells):
    _, _, x, y, orient = component
    width, height = size(component, cells)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def nearest(point, buckets, square, every):
    """Distance to the nearest island cell centre. The neighbouring squares
    hold every centre within one square's size, and all centres are searched
    for a cell farther out."""
    i, j = int(point[0] // square), int(point[1] // square)
    found = [c for di in (-1, 0, 1) for dj in (-1, 0, 1) for c in buckets.get((i + di, j + dj), ())]
    distance = min((math.dist(point, c) for c in found), default=math.inf)
    if distance > square:
        distance = min(math.dist(point, c) for c in every)
    return distance


def main(argv=None):
    parser = argparse.ArgumentParser(description="Spare cell list and coverage of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="spare list to write (TSV)")
    parser.add_argument("--lef", action="append",
                        help="LEF with cell sizes, once per file; by default those of the settings")
    parser.add_argument("--settings", default="flow/settings.tcl",
                        help="flow settings that name the LEF files")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest distance from a logic cell to an island cell, um")
    parser.add_argument("--used", default=None,
                        help="spare cells that a change has used, one a line; the reach is then "
                             "measured to the free cells other than ties")
    parser.add_argument("--target", default="make spares-d",
                        help="make target named in the list's first line")
    arguments = parser.parse_args(argv)

    used = set()
    if arguments.used:
        with open(arguments.used) as listing:
            used = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}

    cells = read_lefs(arguments.lef or settings_lefs(arguments.settings))
    components = read_components(arguments.def_file)

    # Spares by island
    problems = []
    islands = defaultdict(list)
    logic = []
    area = 0.0
    for component in components:
        name, master = component[0], component[1]
        match = SPARE.match(name)
        if name.startswith("spare_"):
            if match is None:
                raise ValueError(f"spare {name} is not named spare_<island>_<kind>")
            if component[2] is None:
                problems.append(f"spare {name} is not placed")
                continue
            islands[match.group(1)].append(component)
            width, height = size(component, cells)
            area += width * height
            continue
        if component[2] is None:
            continue
        cell_class = cells.get(master, {}).get("class", "")
        if cell_class.startswith("BLOCK") or PHYSICAL.match(master) or \
                cell_class in ("CORE SPACER", "CORE WELLTAP", "ENDCAP"):
            continue
        logic.append(component)
    if not islands:
        raise ValueError(f"{arguments.def_file}: no spare cell")
    if not logic:
        raise ValueError(f"{arguments.def_file}: no placed logic cell")

    with open(arguments.out, "w") as listing:
        listing.write(f"# Generated by scripts/spare_list.py ({arguments.target}) from {arguments.def_file}; do not edit\n")
        if used:
            listing.write("instance\tmaster\tx_um\ty_um\tisland\tstate\n")
        else:
            listing.write("instance\tmaster\tx_um\ty_um\tisland\n")
        for island in sorted(islands):
            for name, master, x, y, _ in sorted(islands[island]):
                state = f"\t{'used' if name in used else 'free'}" if used else ""
                listing.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{island}{state}\n")

    known = {component[0] for members in islands.values() for component in members}
    for name in sorted(used - known):
        problems.append(f"used spare {name} is not in the layout")

    for island in sorted(islands):
        masters = [component[1] for component in islands[island]]
        for kind, pattern in KINDS.items():
            if not any(re.match(pattern, master) for master in masters):
                problems.append(f"island {island} holds no {kind}")

    # Distance of each logic cell, centre to the nearest island cell centre.
    # After a change only the free cells count, and ties, which drive no
    # logic, are left out.
    square = arguments.limit
    if used:
        members = [component for group in islands.values() for component in group
                   if component[0] not in used and not re.match(KINDS["tie"], component[1])]
        logic = [component for component in logic] + [component for group in islands.values()
                                                      for component in group if component[0] in used]
    else:
        members = [component for group in islands.values() for component in group]
    every = [center(component, cells) for component in members]
    buckets = defaultdict(list)
    for point in every:
        buckets[(int(point[0] // square), int(point[1] // square))].append(point)
    worst, worst_name, beyond = 0.0, "", 0
    for component in logic:
        distance = nearest(center(component, cells), buckets, square, every)
        if distance > worst:
            worst, worst_name = distance, component[0]
        if distance > arguments.limit:
            beyond += 1
    if beyond:
        problems.append(f"{beyond} logic cells lie beyond {arguments.limit:.1f} um of an island cell")

    spares = sum(len(group) for group in islands.values())
    rows = [
        ("islands", f"{len(islands)}"),
        ("spare cells", f"{spares}"),
        ("spare cells used", f"{len(used & known)}"),
        ("spare area (um2)", f"{area:.1f}"),
        ("logic cells checked", f"{len(logic)}"),
        ("farthest logic cell (um)", f"{worst:.2f} ({worst_name})"),
        (f"cells beyond {arguments.limit:.1f} um", f"{beyond}"),
    ]
    for label, value in rows:
        print(f"{label:<28} {value}")
    for problem in problems:
        print(problem)
    if problems:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)
