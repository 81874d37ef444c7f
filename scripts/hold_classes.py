#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold-repair cells by the kind of end they serve
# ============================================================================

import argparse
import re
import sys
import traceback
from collections import Counter, defaultdict

from check_clock_gating import (CLOCK_GATE_CELL, FLOP_CELL, LATCH_CELL, ClockTracer, NetlistError,
                                default_lefs, display, is_constant, read_netlist)

HOLD_CELL = re.compile(r"^hold\d+$")
MACRO_CELL = re.compile(r"^fakeram_")

# Class names, in the order of the tables
CLASSES = [
    ("scan", "scan input, shift"),
    ("scan_enable", "scan enable (SE), shift"),
    ("clk_pix", "clk_pix to clk_pix"),
    ("clk_reg", "clk_reg to clk_reg"),
    ("clk_pix>clk_reg", "clk_pix to clk_reg"),
    ("clk_reg>clk_pix", "clk_reg to clk_pix"),
    ("sram_data", "SRAM write data (wd_in)"),
    ("sram_address", "SRAM address (addr_in)"),
    ("sram_enable", "SRAM enables (we_in, ce_in)"),
    ("port_in", "input port to register"),
    ("port_out", "register to output port"),
    ("shared", "ends of more than one class"),
]

SRAM_PINS = {"wd_in": "sram_data", "addr_in": "sram_address", "we_in": "sram_enable", "ce_in": "sram_enable"}


# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, constant_ports, scan_outputs):
        self.netlist = netlist
        self.tracer = ClockTracer(netlist)
        self.constant_ports = constant_ports
        self.scan_outputs = re.compile(scan_outputs)
        self.ends_of = {}
        self.starts_of = {}
        self.output_ports = {bit for name, (direction, bits) in netlist.ports.items()
                             if direction == "output" for bit in bits}

    def kind(self, instance):
        master = instance.master
        if FLOP_CELL.match(master):
            return "flop"
        if LATCH_CELL.match(master):
            return "latch"
        if CLOCK_GATE_CELL.match(master):
            return "gate"
        if MACRO_CELL.match(master):
            return "sram"
        return "logic"

    def domain(self, instance):
        pin = "clk" if MACRO_CELL.match(instance.master) else "CLK"
        root, _, _ = self.tracer.pin(instance, pin)
        return display(root)

    def outputs(self, instance):
        return [pin for pin in instance.pins
                if self.netlist.pin_direction(instance.master, pin) == "OUTPUT"]

    # Timing ends reached from a net through buffers, hold cells and logic
    def ends(self, net):
        if net in self.ends_of:
            return self.ends_of[net]
        self.ends_of[net] = frozenset()
        found = set()
        if net in self.output_ports:
            found.add(("port", display(net)))
        for instance, pin in self.netlist.loads(net):
            if self.kind(instance) != "logic":
                found.add((instance.name, pin))
                continue
            for output in self.outputs(instance):
                following = self.netlist.net(instance, output)
                if following is not None:
                    found |= self.ends(following)
        self.ends_of[net] = frozenset(found)
        return self.ends_of[net]

    # Launch points behind a net: clock domains of registers and SRAMs, and ports
    def starts(self, net):
        if net in self.starts_of:
            return self.starts_of[net]
        self.starts_of[net] = frozenset()
        found = set()
        if self.netlist.port_direction(net) == "input":
            if display(net) not in self.constant_ports:
                found.add("port")
        elif not is_constant(net):
            drivers = self.netlist.drivers(net)
            if len(drivers) != 1:
                raise NetlistError(f"net {display(net)} has {len(drivers)} drivers")
            instance, _ = drivers[0]
            kind = self.kind(instance)
            if kind in ("flop", "latch", "sram"):
                found.add(self.domain(instance))
            elif kind == "gate":
                raise NetlistError(f"data net {display(net)} is driven by the clock gate {display(instance.name)}")
            else:
                for pin, bit in instance.pins.items():
                    if bit is None or self.netlist.pin_direction(instance.master, pin) == "OUTPUT":
                        continue
                    found |= self.starts(self.netlist.find(bit))
        self.starts_of[net] = frozenset(found)
        return self.starts_of[net]

    # Scan predecessor of a flop: the register or port behind its SI, through
    # buffers, inverters, hold cells and the lockup latch
    def scan_source(self, instance):
        net = self.netlist.net(instance, "SI")
        for _ in range(256):
            if net is None:
                return None
            if self.netlist.port_direction(net) == "input":
                return display(net)
            drivers = self.netlist.drivers(net)
            if len(drivers) != 1:
                return None
            driver, _ = drivers[0]
            kind = self.kind(driver)
            if kind == "flop":
                return display(driver.name)
            if kind == "latch":
                net = self.netlist.net(driver, "D")
            elif kind == "logic" and set(driver.pins) == {"A", "Y"}:
                net = self.netlist.net(driver, "A")
            else:
                return None
        return None


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def end_class(design, end, starts):
    """Class of one timing end, given the launch points behind the hold cell."""
    name, pin = end
    if name == "port":
        if design.scan_outputs.match(pin):
            return "scan"
        return "port_out"
    instance = design.netlist.instances[name]
    kind = design.kind(instance)
    if kind == "sram":
        base = re.sub(r"\[\d+\]$", "", pin)
        if base not in SRAM_PINS:
            raise NetlistError(f"hold cell ends on {display(name)}/{pin}, an SRAM pin of no class")
        return SRAM_PINS[base]
    if kind == "latch" or (kind == "flop" and pin == "SI"):
        return "scan"
    if kind in ("flop", "gate") and pin == "SE":
        return "scan_enable"
    if (kind == "flop" and pin == "D") or (kind == "gate" and pin == "ENA"):
        capture = design.domain(instance)
        launches = {start for start in starts if start != "port"}
        if not launches:
            return "port_in" if "port" in starts else None
        # Both domains behind one cell: the crossing is taken, since its hold
        # uncertainty is 28 ps against 8 ps within a domain
        other = [start for start in launches if start != capture]
        if other:
            return f"{other[0]}>{capture}"
        return capture
    raise NetlistError(f"hold cell ends on {display(name)}/{pin} ({instance.master}), a pin of no class")


def read_chains(path):
    """Chain, position and predecessor of each flop of the scan chain record."""
    order = defaultdict(list)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["chain", "domain", "position", "instance"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
            name = fields[3].replace("\\[", "[").replace("\\]", "]")
            order[int(fields[0])].append((int(fields[2]), fields[1], name))
    if not order:
        raise NetlistError(f"{path}: no chain")
    chains = {}
    for chain, flops in order.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(len(flops))):
            raise NetlistError(f"{path}: chain {chain} has gaps in its positions")
        previous = None
        for position, domain, name in flops:
            chains[name] = (chain, position, domain, previous)
            previous = name
    return chains


def end_name(end):
    name, pin = end
    return pin if name == "port" else f"{display(name)}/{pin}"


# ----------------------------------------------------------------------------
# Timing, power and delay tables
# ----------------------------------------------------------------------------

TIMING_NUMBERS = ["slack", "launch_arrival", "capture_arrival", "crpr", "uncertainty", "hold_time",
                  "launch_edge", "clock_to_output", "data_delay", "hold_delay", "hold_cells", "need",
                  "skew", "clock_ocv", "need_zero_skew", "need_same_leaf"]


def read_timing(paths):
    """Rows of hold_timing.tcl by corner, mode and end; None where the mode leaves an end untimed."""
    rows = {}
    corners = []
    for path in paths:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            missing = [name for name in ["class", "end", "mode", "corner", "cause"] + TIMING_NUMBERS
                       if name not in header]
            if missing:
                raise NetlistError(f"{path}: no column {', '.join(missing)}")
            count = 0
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 5 and fields[4] == "untimed":
                    rows[(fields[3], fields[2], fields[1])] = None
                    corners.append(fields[3])
                    count += 1
                    continue
                if len(fields) != len(header):
                    raise NetlistError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
                row = dict(zip(header, fields))
                try:
                    for name in TIMING_NUMBERS:
                        row[name] = float(row[name])
                except ValueError:
                    raise NetlistError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
                rows[(row["corner"], row["mode"], row["end"])] = row
                corners.append(row["corner"])
                count += 1
            if not count:
                raise NetlistError(f"{path}: no row")
    return rows, list(dict.fromkeys(corners))


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[5])
            except (IndexError, ValueError):
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    if not power:
        raise NetlistError(f"{path}: no instance")
    return power


def read_delays(path):
    delays = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["cell", "master", "as_placed"] or len(header) < 4:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise NetlistError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [None if value == "-" else float(value) for value in fields[2:]]
            except ValueError:
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            delays[fields[0]] = (fields[1], dict(zip(header[2:], values)))
    if not delays:
        raise NetlistError(f"{path}: no cell")
    return delays


def spread(values):
    if not values:
        return f"{'-':>6} {'-':>6} {'-':>6}"
    return f"{min(values):>6.1f} {sum(values) / len(values):>6.1f} {max(values):>6.1f}"


def report_timing(hold_cells, resolved, cell_ends, end_kind, need_of, corners, power, delays, arguments):
    margin = arguments.margin

    # Ends by class, one table a corner
    for corner in corners:
        print()
        print(f"Ends at the {corner} corner (scan ends in {arguments.scan_mode} mode, the rest functional), "
              f"in ps; an end needs delay while its need exceeds {-margin:g} ps")
        print(f"{'class':<16} {'ends':>5} {'untimed':>7}   {'arrival difference':<20}   {'need':<20}   "
              f"{'needing':>7}   causes of the needing ends")
        print(f"{'':<16} {'':>5} {'':>7}   {'min   mean    max':>20}   {'min   mean    max':>20}")
        terms = []
        offset = 0
        for key, _ in CLASSES:
            ends = [end for end, kind in end_kind.items() if kind == key]
            if not ends:
                continue
            timed = [need_of[end][corner] for end in ends if corner in need_of[end]]
            aligned = [row for row in timed if row["launch_edge"] == 0]
            offset += len(timed) - len(aligned)
            needing = [row for row in timed if row["need"] > -margin]
            causes = Counter(row["cause"] for row in needing)
            text = ", ".join(f"{cause} {count}" for cause, count in causes.most_common()) or "-"
            print(f"{key:<16} {len(ends):>5} {len(ends) - len(timed):>7}   "
                  f"{spread([row['capture_arrival'] - row['launch_arrival'] for row in aligned]):>20}   "
                  f"{spread([row['need'] for row in aligned]):>20}   {len(needing):>7}   {text}")
            if needing:
                terms.append((key, needing))
        if offset:
            print(f"{offset} ends launched on another edge than their capture (the lockup latch) "
                  "are left out of the spreads")

        # Terms of the need, mean over the ends that need delay
        print(f"{'':<16} {'ends':>5} {'skew':>7} {'OCV':>7} {'uncert.':>7} {'hold':>7} {'data':>7} "
              f"{'need':>7} {'0 skew':>7} {'1 leaf':>7}")
        for key, rows in terms:
            means = [sum(row[name] for row in rows) / len(rows)
                     for name in ("skew", "clock_ocv", "uncertainty", "hold_time")]
            data = sum(row["data_delay"] - row["hold_delay"] + row["launch_edge"] for row in rows) / len(rows)
            rest = [sum(row[name] for row in rows) / len(rows) for name in ("need", "need_zero_skew", "need_same_leaf")]
            print(f"{key:<16} {len(rows):>5} " + " ".join(f"{value:>7.1f}" for value in means)
                  + f" {-data:>7.1f} " + " ".join(f"{value:>7.1f}" for value in rest))

    # Each SRAM: its clock against the registers that write it
    first = corners[0]
    srams = defaultdict(list)
    for end, kind in end_kind.items():
        if kind.startswith("sram") and first in need_of[end]:
            srams[display(end[0])].append((end, need_of[end][first]))
    if srams:
        print()
        print(f"SRAM ends at the {first} corner, in ps")
        print(f"{'SRAM':<42} {'clock':>6} {'launch':>6} {'ends':>5} {'needing':>7} {'worst':>6} "
              f"{'cells on its ends':>17}")
        for sram, rows in sorted(srams.items()):
            cells = {cell.name for cell in hold_cells
                     if any(end in cell_ends[cell.name] for end, _ in rows)}
            needs = [row["need"] for _, row in rows]
            print(f"{sram:<42} {rows[0][1]['capture_arrival']:>6.1f} "
                  f"{sum(row['launch_arrival'] for _, row in rows) / len(rows):>6.1f} {len(rows):>5} "
                  f"{sum(need > -margin for need in needs):>7} {max(needs):>6.1f} {len(cells):>17}")

    # A cell counts by the share of its end's padding that the end needs, the
    # largest over its ends, so a chain of six on an end that needs one cell's
    # delay counts about one
    def share(cell, adjust):
        best = 0.0
        for end, kind in cell_ends[cell.name].items():
            for row in need_of[end].values():
                if row["hold_delay"] > 0:
                    best = max(best, min(1.0, max(0.0, (adjust(kind, row) + margin) / row["hold_delay"])))
        return best

    def cell_power(cell):
        if not power:
            return 0.0
        if display(cell.name) not in power:
            raise NetlistError(f"hold cell {display(cell.name)} is not in the power table")
        return power[display(cell.name)]

    scenarios = [("as placed", lambda kind, row: row["need"]),
                 ("scan hops within one clock leaf",
                  lambda kind, row: row["need_same_leaf"] if kind == "scan" else row["need"])]
    for lead in (20, 40, 60):
        scenarios.append((f"SRAM clocks {lead} ps earlier",
                          lambda kind, row, lead=lead: row["need"] - lead if kind.startswith("sram") else row["need"]))
    scenarios.append(("both, SRAM clocks 40 ps earlier",
                      lambda kind, row: (row["need_same_leaf"] if kind == "scan" else row["need"])
                      - (40 if kind.startswith("sram") else 0)))

    print()
    print(f"Cells that the ends need at the worst of {', '.join(corners)}, by class and in total")
    keys = [key for key, _ in CLASSES if any(resolved[cell.name] == key for cell in hold_cells)]
    print(f"{'case':<34} " + " ".join(f"{key[:9]:>9}" for key in keys) + f" {'all':>7} {'spare':>7}"
          + (f" {'spare mW':>9}" if power else "") + f" {'ends needing':>12}")
    print(f"{'cells':<34} " + " ".join(f"{sum(resolved[c.name] == key for c in hold_cells):>9}" for key in keys)
          + f" {len(hold_cells):>7}")
    for label, adjust in scenarios:
        needed = Counter()
        saved_power = 0.0
        for cell in hold_cells:
            part = share(cell, adjust)
            needed[resolved[cell.name]] += part
            saved_power += (1.0 - part) * cell_power(cell)
        total = sum(needed.values())
        ends = sum(any(adjust(kind, row) > -margin for row in need_of[end].values())
                   for end, kind in end_kind.items())
        line = f"{label:<34} " + " ".join(f"{needed[key]:>9.0f}" for key in keys) \
            + f" {total:>7.0f} {len(hold_cells) - total:>7.0f}"
        if power:
            line += f" {1000 * saved_power:>9.3f}"
        print(line + f" {ends:>12}")
    if power:
        total_power = sum(cell_power(cell) for cell in hold_cells)
        print(f"power of all hold cells at the power corner: {1000 * total_power:.3f} mW")

    # Delay cells against the buffers that repair placed
    if delays:
        masters = next(iter(delays.values()))[1].keys()
        print()
        print("Delay of the hold cells in place, every cell as each master, in ps")
        print(f"{'master':<24} {'cells':>6} {'mean':>7} {'total (ns)':>10} {'needed (ns)':>11} "
              f"{'cells, same total':>17} {'cells, needed':>13}")
        as_placed = {}
        for cell in hold_cells:
            name = display(cell.name)
            if name not in delays:
                raise NetlistError(f"hold cell {name} is not in the delay table")
            as_placed[name] = delays[name][1]["as_placed"]
        timed_cells = [cell for cell in hold_cells if as_placed[display(cell.name)] is not None]
        total_delay = sum(as_placed[display(cell.name)] for cell in timed_cells)
        needed_delay = sum(share(cell, scenarios[0][1]) * as_placed[display(cell.name)] for cell in timed_cells)
        for placed in sorted({delays[display(cell.name)][0] for cell in timed_cells}):
            values = [as_placed[display(c.name)] for c in timed_cells if delays[display(c.name)][0] == placed]
            print(f"{placed + ' (placed)':<24} {len(values):>6} {sum(values) / len(values):>7.1f}")
        for master in masters:
            values = [delays[display(c.name)][1][master] for c in timed_cells]
            values = [value for value in values if value is not None]
            if not values:
                raise NetlistError(f"no delay for {master}")
            mean = sum(values) / len(values)
            label = "as placed" if master == "as_placed" else master
            print(f"{label:<24} {len(values):>6} {mean:>7.1f} {total_delay / 1000:>10.2f} "
                  f"{needed_delay / 1000:>11.2f} {total_delay / mean:>17.0f} {needed_delay / mean:>13.0f}")
        print(f"{len(hold_cells) - len(timed_cells)} hold cells lie on no timed path in this mode and are left out")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Hold-repair cells by the kind of end they serve")
    parser.add_argument("netlist", help="flat netlist of the routed layout")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="cell and macro LEF files (default: the ASAP7 platform's under PLATFORM_DIR)")
    parser.add_argument("--chains", default=None, help="scan chain record, to check each scan hop against")
    parser.add_argument("--constant", nargs="*", default=["scan_en"],
                        help="input ports held by case analysis, which launch nothing")
    parser.add_argument("--scan-outputs", default=r"^scan_out\[\d+\]$")
    parser.add_argument("--ends", default=None, help="TSV of the served ends, for the timing step")
    parser.add_argument("--cells", default=None, help="TSV of each hold cell with its class")
    parser.add_argument("--timing", nargs="*", default=None,
                        help="tables of hold_timing.tcl, functional and shift mode, at one or more corners")
    parser.add_argument("--scan-mode", default="shift", help="mode whose table times the scan ends")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="hold margin in ps; an end needs delay while its need exceeds minus this")
    parser.add_argument("--power", default=None, help="sign-off's power by instance (instances.tsv)")
    parser.add_argument("--delays", default=None, help="hold cell delays by master from hold_timing.tcl")
    parser.add_argument("--max-cells", type=int, default=None, help="bound on the hold cells, for a check")
    arguments = parser.parse_args(argv)

    lefs = arguments.lef if arguments.lef is not None else default_lefs()
    if not lefs:
        raise NetlistError("no LEF files given and PLATFORM_DIR names none")
    netlist = read_netlist(arguments.netlist, lefs)
    netlist.connect()
    design = Design(netlist, set(arguments.constant), arguments.scan_outputs)
    print(f"read  {arguments.netlist}: {len(netlist.instances)} instances, {len(netlist.ports)} ports")

    hold_cells = sorted((instance for name, instance in netlist.instances.items()
                         if HOLD_CELL.match(display(name))), key=lambda cell: display(cell.name))
    if not hold_cells:
        raise NetlistError(f"{arguments.netlist}: no hold cell (hold<N>)")

    # Ends and class of every hold cell
    cell_class = {}
    cell_ends = {}
    cell_source = {}
    combinations = Counter()
    unserved = []
    for cell in hold_cells:
        outputs = design.outputs(cell)
        inputs = [pin for pin in cell.pins if pin not in outputs]
        if len(outputs) != 1 or len(inputs) != 1:
            raise NetlistError(f"hold cell {display(cell.name)} ({cell.master}) is no buffer")
        source = netlist.net(cell, inputs[0])
        target = netlist.net(cell, outputs[0])
        if source is None or target is None:
            raise NetlistError(f"hold cell {display(cell.name)} has an open pin")
        cell_source[cell.name] = source
        starts = design.starts(source)
        ends = design.ends(target)
        if not ends:
            unserved.append(display(cell.name))
            continue
        classes = {}
        for end in ends:
            kind = end_class(design, end, starts)
            if kind is None:
                raise NetlistError(f"hold cell {display(cell.name)} has no launch point behind it")
            classes[end] = kind
        kinds = set(classes.values())
        cell_class[cell.name] = kinds.pop() if len(kinds) == 1 else "shared"
        if cell_class[cell.name] == "shared":
            combinations[" + ".join(sorted(set(classes.values())))] += 1
        cell_ends[cell.name] = classes
    if unserved:
        raise NetlistError(f"{len(unserved)} hold cells reach no timing end, first {unserved[0]}")

    # Ends with the hold cells that serve them, each end in the class of its own path
    served = defaultdict(set)
    end_kind = {}
    for name, classes in cell_ends.items():
        for end, kind in classes.items():
            served[end].add(name)
            end_kind[end] = kind

    # Scan hops against the chain record
    chains = read_chains(arguments.chains) if arguments.chains else {}
    chain_of = {}
    mismatches = []
    hops = agreed = 0
    for end, kind in end_kind.items():
        name, pin = end
        if kind != "scan" or name == "port" or pin != "SI" or not chains:
            continue
        flop = display(name)
        record = chains.get(flop)
        if record is None:
            raise NetlistError(f"scan flop {flop} is not in the chain record")
        source = design.scan_source(netlist.instances[name])
        hops += 1
        chain, position, _, previous = record
        expected = previous if previous is not None else f"scan_in[{chain}]"
        if source == expected:
            agreed += 1
        else:
            mismatches.append(f"{flop}: {source} before it, {expected} in the record")
        chain_of[end] = f"{chain}:{position}"

    # Shared cells take the class of the end that needs them most
    timing, corners = read_timing(arguments.timing) if arguments.timing else (None, [])
    resolved = dict(cell_class)
    need_of = {}
    if timing is not None:
        for end, kind in end_kind.items():
            mode = arguments.scan_mode if kind in ("scan", "scan_enable") else "func"
            need_of[end] = {}
            for corner in corners:
                key = (corner, mode, end_name(end))
                if key not in timing:
                    raise NetlistError(f"no {mode} row at {corner} for {key[2]} in the timing tables")
                if timing[key] is not None:
                    need_of[end][corner] = timing[key]
        order = [key for key, _ in CLASSES]
        for name, classes in cell_ends.items():
            if cell_class[name] != "shared":
                continue
            timed = [(row["need"], -order.index(kind)) for end, kind in classes.items()
                     for row in need_of[end].values()]
            if timed:
                resolved[name] = order[-max(timed)[1]]

    # Scan hops whose two flops hang on the same clock leaf
    leaf_hops = []
    if chains:
        by_name = {display(name): instance for name, instance in netlist.instances.items()}
        padded = {display(name) for (name, pin), kind in end_kind.items() if kind == "scan" and pin == "SI"}
        for flop, (_, _, _, previous) in chains.items():
            if previous is None:
                continue
            for name in (flop, previous):
                if name not in by_name:
                    raise NetlistError(f"chain record names {name}, which the netlist lacks")
            same = netlist.net(by_name[flop], "CLK") == netlist.net(by_name[previous], "CLK")
            leaf_hops.append((same, flop in padded))
        leaves = {netlist.net(instance, "CLK") for instance in netlist.instances.values()
                  if FLOP_CELL.match(instance.master)}

    masters = defaultdict(Counter)
    for cell in hold_cells:
        masters[resolved[cell.name]][cell.master] += 1
    ends_by_class = Counter(end_kind.values())
    total = len(hold_cells)
    print(f"hold cells {total}, served ends {len(end_kind)}")
    if chains:
        print(f"scan hops with hold cells checked against {arguments.chains}: {agreed} of {hops} agree")
        for line in mismatches[:5]:
            print(f"  {line}")
        within = sum(same for same, _ in leaf_hops)
        padded_hops = [same for same, is_padded in leaf_hops if is_padded]
        print(f"scan hops between two flops: {len(leaf_hops)}, {within} within one clock leaf "
              f"({len(leaves)} leaves clock the flops); hops with hold cells: {len(padded_hops)}, "
              f"{sum(padded_hops)} within one leaf")
    if combinations:
        print("cells serving ends of more than one class:")
        for combination, count in combinations.most_common():
            print(f"  {count:>6}  {combination}")
    print()
    print(f"{'class':<16} {'':<28} {'cells':>6} {'share':>6} {'ends':>6}   cells used")
    for key, label in CLASSES:
        count = sum(masters[key].values())
        if not count and not ends_by_class[key]:
            continue
        used = ", ".join(f"{master.replace('_ASAP7_75t', '')} {number}"
                         for master, number in masters[key].most_common())
        print(f"{key:<16} {label:<28} {count:>6} {100 * count / total:>5.1f}% {ends_by_class[key]:>6}   {used}")
    print(f"{'all':<16} {'':<28} {total:>6} {'':>6} {len(end_kind):>6}")

    if timing is not None:
        power = read_power(arguments.power) if arguments.power else {}
        delays = read_delays(arguments.delays) if arguments.delays else {}
        report_timing(hold_cells, resolved, cell_ends, end_kind, need_of, corners, power, delays, arguments)

    if arguments.ends:
        with open(arguments.ends, "w") as stream:
            stream.write("class\tend\tcapture\tlaunch\tchain\thold_cells\tcells\n")
            order = {key: index for index, (key, _) in enumerate(CLASSES)}
            for end in sorted(end_kind, key=lambda e: (order[end_kind[e]], display(e[0]), e[1])):
                name, pin = end
                capture = "port" if name == "port" else design.domain(netlist.instances[name])
                cells = sorted(served[end], key=display)
                launch = sorted({start for cell in cells for start in design.starts(cell_source[cell])})
                stream.write("\t".join([end_kind[end], end_name(end), capture, ",".join(launch) or "-",
                                        chain_of.get(end, "-"), str(len(cells)),
                                        ",".join(display(cell) for cell in cells)]) + "\n")
        print(f"\nwrote {arguments.ends}")
    if arguments.cells:
        with open(arguments.cells, "w") as stream:
            stream.write("cell\tmaster\tclass\tends\n")
            for cell in hold_cells:
                stream.write(f"{display(cell.name)}\t{cell.master}\t{resolved[cell.name]}\t"
                             f"{len(cell_ends[cell.name])}\n")
        print(f"wrote {arguments.cells}")
    if arguments.max_cells is not None:
        good = total <= arguments.max_cells
        print(f"hold cells {total}, bound {arguments.max_cells}   {'ok' if good else 'FAIL'}")
        print("PASS" if good else "FAIL")
        return 0 if good else 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)
