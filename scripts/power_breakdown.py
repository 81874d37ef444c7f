#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by threshold voltage, unit and kind
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

from check_clock_gating import (BUFFER_CELL, CLOCK_GATE_CELL, FLOP_CELL, INVERTER_CELL, LATCH_CELL,
                                NetlistError, default_lefs, display, read_netlist)
from check_floorplan import read_lefs

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACRO_CELL = re.compile(r"^fakeram_")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Rows of the cells that layout adds, by instance name
TOOL_ROWS = [
    ("hold", re.compile(r"^hold\d+$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("split", re.compile(r"^split\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("spare", re.compile(r"^spare_\d+_")),
    ("input", re.compile(r"^input(_restored)?\d+$")),
    ("output", re.compile(r"^output\d+$")),
    ("wire", re.compile(r"^wire\d+$")),
    ("clkbuf", re.compile(r"^clkbuf_")),
    ("sram_clock", re.compile(r"^sram_clock\d+$")),
    ("clk_reg_delay", re.compile(r"^clk_reg_delay\d+$")),
    ("eco_c", re.compile(r"^eco_c_")),
    ("scan_lockup", re.compile(r"^scan_lockup_\d+$")),
    ("taps", re.compile(r"^TAP_")),
    ("fill", re.compile(r"^FILLER_")),
]
REPAIR_ROWS = {"rebuffer", "split", "load_slew", "remap", "input", "output", "wire"}
SYNTHESIZED = re.compile(r"^(_\d+_|clockgate\$_\d+)$")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")

KINDS = ["flops", "clock gates", "tree buffers", "hold cells", "repair buffers", "logic", "macros",
         "physical"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_power(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise NetlistError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            if fields[0] in rows:
                raise NetlistError(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise NetlistError(f"{path}: no instance")
    return rows


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP_START = re.compile(r"^\s*leakage_power\s*\(\s*\)\s*\{")
VALUE = re.compile(r"^\s*value\s*:\s*([-0-9.eE+]+)\s*;")


def read_leakage(paths):
    """Leakage in pW of each cell: the sum of its unconditioned groups, or the mean of its states."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = cell_depth = group = None
        with opener(path, "rt") as stream:
            for line in stream:
                if cell is None:
                    match = CELL_START.match(line)
                    if match:
                        cell, cell_depth = match.group(1), depth + 1
                        cells.setdefault(cell, {"plain": [], "states": []})
                elif group is None and depth == cell_depth:
                    if GROUP_START.match(line):
                        group = {"value": None, "when": False, "ground": False}
                elif group is not None and depth == cell_depth + 1:
                    if VALUE.match(line):
                        group["value"] = float(VALUE.match(line).group(1))
                    elif line.strip().startswith("when"):
                        group["when"] = True
                    elif line.strip().startswith("related_pg_pin") and "VSS" in line:
                        group["ground"] = True
                depth += line.count("{") - line.count("}")
                if group is not None and depth == cell_depth:
                    if group["value"] is None:
                        raise NetlistError(f"{path}: a leakage group of {cell} has no value")
                    if not group["ground"]:
                        cells[cell]["states" if group["when"] else "plain"].append(group["value"])
                    group = None
                if cell is not None and depth < cell_depth:
                    cell = None
        if depth != 0:
            raise NetlistError(f"{path}: braces do not balance")
    leakage = {}
    for name, entry in cells.items():
        if entry["plain"]:
            leakage[name] = sum(entry["plain"])
        elif entry["states"]:
            leakage[name] = sum(entry["states"]) / len(entry["states"])
    if not leakage:
        raise NetlistError("the Liberty files give no leakage")
    return leakage


def default_liberty():
    platform = os.environ.get("PLATFORM_DIR", "")
    if not platform:
        return []
    found = []
    for family in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            found += sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                   f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*")))[:1]
    return found


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "setup_slack"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[2])
            except (IndexError, ValueError):
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    if not slacks:
        raise NetlistError(f"{path}: no instance")
    return slacks


def read_hold_classes(path):
    classes = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["cell", "master", "class"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            classes[fields[0]] = fields[2]
    return classes


# ----------------------------------------------------------------------------
# Netlist: clock tree and units
# ----------------------------------------------------------------------------

def clock_tree(netlist, clocks):
    """Buffers, inverters and gates that carry a clock from the clock ports."""
    tree = set()
    pending = list(clocks)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads(net):
            master = instance.master
            if CLOCK_GATE_CELL.match(master) and pin == "CLK":
                following = netlist.net(instance, "GCLK")
            elif (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)) and pin == "A":
                following = netlist.net(instance, "Y")
            else:
                continue
            tree.add(display(instance.name))
            if following is not None and following not in seen:
                seen.add(following)
                pending.append(following)
    if not tree:
        raise NetlistError(f"no clock buffer or gate follows the ports {', '.join(clocks)}")
    return tree


def tool_row(name):
    for row, pattern in TOOL_ROWS:
        if pattern.match(name):
            return row
    return None


class Units:
    """Unit of each instance: its own name's, or for a synthesized gate the units that it feeds."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def named(self, name):
        match = UNIT.match(name)
        return match.group(1) if match and tool_row(name) is None else None

    def fed(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        found = set()
        if self.netlist.port_direction(net) == "output":
            found.add("output ports")
        for instance, _ in self.netlist.loads(net):
            unit = self.named(display(instance.name))
            if unit is not None:
                found.add(unit)
                continue
            for pin, bit in instance.pins.items():
                if bit is not None and self.netlist.pin_direction(instance.master, pin) == "OUTPUT":
                    found |= self.fed(self.netlist.find(bit))
        self.memo[net] = frozenset(found)
        return self.memo[net]

    def of(self, name):
        row = tool_row(name)
        if row is not None:
            return row
        unit = self.named(name)
        if unit is not None:
            return unit
        if not SYNTHESIZED.match(name):
            raise NetlistError(f"cannot place instance {name} in a unit or a row of layout cells")
        instance = self.netlist.instances.get(name) or self.netlist.instances.get("\\" + name)
        if instance is None:
            raise NetlistError(f"instance {name} of the power table is not in the netlist")
        found = set()
        for pin, bit in instance.pins.items():
            if bit is not None and self.netlist.pin_direction(instance.master, pin) == "OUTPUT":
                found |= self.fed(self.netlist.find(bit))
        if not found:
            return "feeds nothing"
        return next(iter(found)) if len(found) == 1 else "several units"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def mw(watts):
    return 1000.0 * watts


def table(title, rows, total_leakage=None):
    print()
    print(title)
    print(f"{'':<22} {'cells':>7} {'area um2':>10} {'internal mW':>12} {'switching mW':>13} "
          f"{'leakage mW':>11} {'total mW':>9}" + (f" {'leakage share':>14}" if total_leakage else ""))
    for name, (count, area, values) in rows:
        line = (f"{name:<22} {count:>7} {area:>10.1f} {mw(values[0]):>12.3f} {mw(values[1]):>13.3f} "
                f"{mw(values[2]):>11.4f} {mw(values[3]):>9.3f}")
        if total_leakage:
            line += f" {100 * values[2] / total_leakage:>13.1f}%"
        print(line)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sign-off power by threshold voltage, unit and kind")
    parser.add_argument("power", help="sign-off's power by instance (power/instances.tsv)")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--report", default=None, help="sign-off's report.json, to compare totals with")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--liberty", nargs="*", default=None,
                        help="Liberty files of the power corner (default: ASAP7 SS under PLATFORM_DIR)")
    parser.add_argument("--clocks", nargs="*", default=["clk_pix", "clk_reg"])
    parser.add_argument("--slacks", default=None, help="worst setup slack of each cell at SS, from hold_timing.tcl")
    parser.add_argument("--slack-bars", nargs="*", type=float, default=[100.0, 150.0, 200.0])
    parser.add_argument("--hold-classes", default=None, help="hold cells with their class, from hold_classes.py")
    arguments = parser.parse_args(argv)

    lefs = arguments.lef if arguments.lef is not None else default_lefs()
    libraries = arguments.liberty if arguments.liberty is not None else default_liberty()
    if not lefs or not libraries:
        raise NetlistError("no LEF or Liberty files given and PLATFORM_DIR names none")

    power = read_power(arguments.power)
    netlist = read_netlist(arguments.netlist, lefs)
    netlist.connect()
    sizes = read_lefs(lefs)
    leakage = read_leakage(libraries)
    tree = clock_tree(netlist, arguments.clocks)
    units = Units(netlist)
    print(f"read  {arguments.power}: {len(power)} instances")
    print(f"read  {arguments.netlist}: {len(netlist.instances)} instances, {len(tree)} clock tree cells")
    print(f"read  {len(libraries)} Liberty files, leakage of {len(leakage)} cells")

    netlist_names = {display(name) for name in netlist.instances}
    missing = [name for name, (master, _) in power.items()
               if name not in netlist_names and not PHYSICAL_CELL.match(master)]
    if missing:
        raise NetlistError(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    def area(master):
        if master not in sizes:
            raise NetlistError(f"no LEF size for cell {master}")
        width, height = sizes[master]["size"]
        return width * height

    def kind(name, master):
        if MACRO_CELL.match(master):
            return "macros"
        if tool_row(name) == "spare":
            return "spare cells"
        if PHYSICAL_CELL.match(master):
            return "physical"
        if FLOP_CELL.match(master) or LATCH_CELL.match(master):
            return "flops"
        if CLOCK_GATE_CELL.match(master):
            return "clock gates"
        if name in tree:
            return "tree buffers"
        row = tool_row(name)
        if row == "hold":
            return "hold cells"
        if row in REPAIR_ROWS or re.match(r"^eco_c_input\d+_branch$", name):
            return "repair buffers"
        return "logic"

    def vt(master):
        if MACRO_CELL.match(master):
            return "macro"
        match = VT_SUFFIX.search(master)
        if match is None:
            raise NetlistError(f"cell {master} has no threshold voltage suffix")
        return "physical" if PHYSICAL_CELL.match(master) else VT_NAMES[match.group(1)]

    by_vt = defaultdict(lambda: [0, 0.0, [0.0] * 4])
    by_unit = defaultdict(lambda: [0, 0.0, [0.0] * 4])
    by_kind = defaultdict(lambda: [0, 0.0, [0.0] * 4])
    by_tree = defaultdict(lambda: [0, 0.0, [0.0] * 4])
    totals = [0.0] * 4
    for name, (master, values) in power.items():
        cell_area = area(master)
        cell_kind = kind(name, master)
        groups = [by_vt[vt(master)], by_kind[cell_kind]]
        if MACRO_CELL.match(master):
            groups.append(by_unit["SRAM macros"])
        elif not PHYSICAL_CELL.match(master):
            groups.append(by_unit[units.of(name)])
        if cell_kind in ("clock gates", "tree buffers"):
            row = tool_row(name) or ("clock gates" if cell_kind == "clock gates" else "other tree cells")
            groups.append(by_tree["ICG" if cell_kind == "clock gates" else row])
        for group in groups:
            group[0] += 1
            group[1] += cell_area
            for k in range(4):
                group[2][k] += values[k]
        for k in range(4):
            totals[k] += values[k]

    # Totals against sign-off's own figures
    print()
    print(f"sum of the table: internal {mw(totals[0]):.3f}, switching {mw(totals[1]):.3f}, "
          f"leakage {mw(totals[2]):.3f}, total {mw(totals[3]):.3f} mW")
    if arguments.report:
        with open(arguments.report) as stream:
            figures = json.load(stream).get("figures", {})
        for key, value in (("power_mw", totals[3]), ("leakage_power_mw", totals[2]),
                           ("internal_power_mw", totals[0]), ("switching_power_mw", totals[1])):
            if key not in figures:
                raise NetlistError(f"{arguments.report}: no figure {key}")
            print(f"sign-off {key}: {figures[key]:.3f}, table {mw(value):.3f}, "
                  f"difference {figures[key] - mw(value):+.3f} mW")
        clock_table = by_kind["clock gates"][2][3] + by_kind["tree buffers"][2][3]
        if "clock_power_mw" in figures:
            print(f"sign-off clock_power_mw: {figures['clock_power_mw']:.3f}, tree buffers and gates "
                  f"{mw(clock_table):.3f} mW")

    standard = sum(entry[2][2] for key, entry in by_vt.items() if key in VT_NAMES.values())
    table("Leakage by threshold voltage", [(key, by_vt[key]) for key in ("LVT", "RVT", "SLVT", "macro", "physical")
                                           if key in by_vt], totals[2])
    print(f"standard-cell leakage {mw(standard):.4f} mW, macros {mw(by_vt['macro'][2][2]):.4f} mW")

    ordered = sorted(by_unit.items(), key=lambda item: -item[1][2][2])
    table("Power by unit (synthesized gates go with the units they feed, layout's cells by name)",
          ordered, totals[2])

    table("Clock tree (every buffer and gate from the clock ports to the clock pins; the clock pins' "
          "own power stays with the flops and SRAMs)", sorted(by_tree.items()))
    tree_total = [sum(entry[2][k] for entry in by_tree.values()) for k in range(4)]
    print(f"clock tree total: {sum(e[0] for e in by_tree.values())} cells, {mw(tree_total[3]):.3f} mW")

    table("Cells by kind", [(key, by_kind[key]) for key in KINDS if key in by_kind])

    # Hold cells
    holds = {name: values for name, (master, values) in power.items() if tool_row(name) == "hold"}
    print()
    print(f"hold cells: {len(holds)}, {mw(sum(v[3] for v in holds.values())):.3f} mW in all, "
          f"{mw(sum(v[2] for v in holds.values())):.4f} mW of it leakage")
    by_master = defaultdict(lambda: [0, 0.0])
    for name, values in holds.items():
        by_master[power[name][0]][0] += 1
        by_master[power[name][0]][1] += values[3]
    for master, (count, total) in sorted(by_master.items()):
        print(f"  {master:<22} {count:>6} {mw(total):>8.3f} mW  {1e6 * total / count:>6.2f} uW a cell")
    if arguments.hold_classes:
        classes = read_hold_classes(arguments.hold_classes)
        by_class = defaultdict(lambda: [0, 0.0])
        for name, values in holds.items():
            if name not in classes:
                raise NetlistError(f"hold cell {name} is not in {arguments.hold_classes}")
            by_class[classes[name]][0] += 1
            by_class[classes[name]][1] += values[3]
        for key, (count, total) in sorted(by_class.items(), key=lambda item: -item[1][0]):
            print(f"  class {key:<16} {count:>6} {mw(total):>8.3f} mW")

    # Delay and buffer cells of the kit, as placed by repair or offered for hold
    print()
    print("Buffers and delay cells at the power corner (leakage from Liberty)")
    print(f"{'cell':<22} {'area um2':>9} {'leakage nW':>11}")
    for base in ("BUFx2", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"):
        for suffix in ("L", "R"):
            master = f"{base}_ASAP7_75t_{suffix}"
            if master not in leakage:
                raise NetlistError(f"no leakage for {master} in the Liberty files")
            print(f"{master:<22} {area(master):>9.4f} {leakage[master] / 1000:>11.2f}")

    # Threshold-voltage swap by setup slack
    if arguments.slacks:
        slacks = read_slacks(arguments.slacks)
        print()
        print("LVT cells that could take RVT, by their worst setup slack at SS; the saving scales "
              "each cell's reported leakage by the RVT to LVT ratio of its Liberty leakage")
        print(f"{'slack over':>10} {'cells':>7} {'leakage mW':>11} {'saving mW':>10} {'of which hold cells':>20}")
        candidates = []
        for name, (master, values) in power.items():
            if not master.endswith("_ASAP7_75t_L") or PHYSICAL_CELL.match(master):
                continue
            if kind(name, master) in ("tree buffers", "clock gates") or name not in slacks:
                continue
            twin = master[:-2] + "_R"
            if master not in leakage or twin not in leakage:
                raise NetlistError(f"no leakage for {master} or {twin} in the Liberty files")
            saving = values[2] * (1.0 - leakage[twin] / leakage[master])
            candidates.append((slacks[name], values[2], saving, tool_row(name) == "hold"))
        for bar in arguments.slack_bars:
            chosen = [entry for entry in candidates if entry[0] > bar]
            print(f"{bar:>8.0f} ps {len(chosen):>7} {mw(sum(e[1] for e in chosen)):>11.4f} "
                  f"{mw(sum(e[2] for e in chosen)):>10.4f} {sum(e[3] for e in chosen):>20}")
        untimed = sum(1 for name, (master, _) in power.items()
                      if master.endswith("_ASAP7_75t_L") and not PHYSICAL_CELL.match(master) and name not in slacks)
        print(f"LVT cells on no timed path, left out: {untimed}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)
