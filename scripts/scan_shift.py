#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
import traceback

from check_clock_gating import (BUFFER_CELL, CLOCK_GATE_CELL, FLOP_CELL, INVERTER_CELL,
                                LATCH_CELL, NetlistError, buffered_from, default_lefs,
                                display, read_netlist, verilog_name)

SHIFT_PERIOD_NS = 10.0

# The capturing clock of a domain crossing runs this much behind the others,
# far more than a flop's clock-to-output, so that a crossing without a
# working lockup latch takes the new value and drops a bit.
LATE_CLOCK_NS = 2.0
SIGNATURE = 0xA500
PEEK_EDGES = 8

# Flop outputs in the simulation copy of the cell models switch this long
# after the clock edge. Without it an event-driven simulator can let a flop
# behind a deeper zero-delay clock tree take the new value of the flop before.
CLOCK_TO_OUTPUT_NS = 0.01


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODULE_TEXT = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.S | re.M)
PRIMITIVE_TEXT = re.compile(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", re.S | re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\(\s*(QN?)\s*,\s*(int_fwire_IQN?)\s*\)\s*;", re.M)


def kit_models(model_dir):
    modules, primitives = {}, {}
    files = sorted(name for name in os.listdir(model_dir) if name.endswith(".v"))
    for name in files:
        with open(os.path.join(model_dir, name)) as stream:
            text = stream.read()
        for match in PRIMITIVE_TEXT.finditer(text):
            primitives.setdefault(match.group(1), match.group(0).strip())
        for match in MODULE_TEXT.finditer(text):
            modules.setdefault(match.group(1), match.group(0).strip())
    return modules, primitives


def write_cell_models(netlist, model_dir, macro_models, path):
    """Models of the cells that the netlist uses, for every Vt, from the kit's RVT set."""
    if not os.path.isdir(model_dir):
        raise NetlistError(f"{model_dir}: no cell model folder")
    modules, primitives = kit_models(model_dir)
    macro_names = set()
    for model in macro_models:
        with open(model) as stream:
            macro_names.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))

    used = {}
    for instance in netlist.instances.values():
        used[instance.master] = used.get(instance.master, False) or bool(instance.pins)
    texts = []
    stubs = []
    for master in sorted(used):
        if master in macro_names:
            continue
        kit_name = KIT_SUFFIX.sub("_ASAP7_75t_R", master)
        text = modules.get(kit_name)
        if text is None:
            if used[master]:
                raise NetlistError(f"no simulation model for cell {master}")
            stubs.append(master)
            continue
        text = re.sub(rf"\b{kit_name}\b", master, text, count=1)
        text = FLOP_OUTPUT.sub(rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", text)
        texts.append("`celldefine\n" + text + "\n`endcelldefine")

    with open(path, "w") as stream:
        stream.write("`timescale 1ns/10ps\n\n")
        for name in sorted(primitives):
            stream.write(primitives[name] + "\n\n")
        for text in texts:
            stream.write(text + "\n\n")
        for master in stubs:
            stream.write(f"module {master};\nendmodule\n\n")
    return len(texts), len(stubs)


def simulator_command(argument):
    command = argument or os.environ.get("GATE_SIM", "")
    if not command.strip():
        raise NetlistError("no simulator command: give --simulator or set GATE_SIM")
    return shlex.split(command)


def run_simulation(command, file_list, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command + [file_list], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write(f"cannot start {command[0]}: {error}\n")
            code = -1
    with open(log_path) as log:
        lines = log.read().splitlines()
    return code, lines, time.time() - start


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def is_scan_flop(netlist, instance):
    pins = netlist.directions.get(instance.master, {})
    return FLOP_CELL.match(instance.master) and "SI" in pins and "SE" in pins


def next_links(netlist, net, scan_out_bits, depth=0):
    """Scan inputs, latch inputs and scan outputs that a net reaches through
    buffers and inverters."""
    found = []
    if netlist.port_direction(net) == "output" and net in scan_out_bits:
        found.append(("port", net, 0))
    if depth > 32:
        return found
    for instance, pin in netlist.loads(net):
        if pin == "SI" and is_scan_flop(netlist, instance):
            found.append(("flop", instance, 0))
        elif pin == "D" and LATCH_CELL.match(instance.master):
            found.append(("latch", instance, 0))
        elif pin == "A" and (BUFFER_CELL.match(instance.master) or INVERTER_CELL.match(instance.master)):
            output = netlist.net(instance, "Y")
            if output is None:
                continue
            flip = 1 if INVERTER_CELL.match(instance.master) else 0
            for kind, target, parity in next_links(netlist, output, scan_out_bits, depth + 1):
                found.append((kind, target, parity ^ flip))
    return found


def trace_chain(netlist, index, scan_in, scan_out, scan_out_bits, latches):
    """Flops of one chain in shift order, each with the inversions up to its QN.
    Latches on the way are appended to latches with the position they follow."""
    net = netlist.find(f"{scan_in}[{index}]")
    order = []
    parity = 0
    seen = set()
    while True:
        links = next_links(netlist, net, scan_out_bits)
        where = f"{display(order[-1][0].name)} (position {len(order) - 1})" if order \
            else f"{scan_in}[{index}]"
        if not links:
            return order, None, f"open after {where}"
        if len(links) > 1:
            names = ", ".join(target if kind == "port" else display(target.name)
                              for kind, target, _ in links[:3])
            return order, None, f"forks after {where} into {names}"
        kind, target, flip = links[0]
        parity ^= flip
        if kind == "port":
            if target != f"{scan_out}[{index}]":
                return order, None, f"ends at {target}"
            return order, parity, None
        if target.name in seen:
            return order, None, f"loops back to {display(target.name)}"
        seen.add(target.name)
        if kind == "latch":
            latches.append((target, len(order) - 1))
            net = netlist.net(target, "Q")
            if net is None:
                return order, None, f"latch {display(target.name)} has no Q net"
            continue
        parity ^= 1
        order.append((target, parity))
        net = netlist.net(target, "QN")
        if net is None:
            return order, None, f"{display(target.name)} has no QN net"


def read_record(path):
    chains = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "domain", "position", "instance"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
            chain, position = int(fields[0]), int(fields[2])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise NetlistError(f"{path}:{number}: position {position} out of order")
            # The layout database writes u_a.b\[3\] where the netlist has \u_a.b[3]
            entries.append(fields[3].replace("\\", ""))
    if not chains:
        raise NetlistError(f"{path}: no chain")
    return chains


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def stream_bits(chain, length):
    """A 16-bit signature holding the chain number, then a PRBS-15 sequence."""
    word = SIGNATURE | (chain << 4) | chain
    bits = [(word >> (15 - k)) & 1 for k in range(16)]
    state = 0x1ACE ^ (chain * 0x0357) or 1
    while len(bits) < length:
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits[:length]


def vector_literal(bits):
    """bits[0] becomes bit 0 of the literal."""
    value = 0
    for k, bit in enumerate(bits):
        value |= bit << k
    return f"{len(bits)}'h{value:x}"


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, netlist, chains, clocks, late_clocks, scan_enable, scan_in, scan_out):
    """chains: {index: ([(instance, inversions up to its QN), ...], inversions to the port)}"""
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = 2 * longest + 8
    width = len(netlist.ports[scan_in][1])
    half = SHIFT_PERIOD_NS / 2

    rule = "// " + "=" * 76
    lines = [rule, "// scan_shift_tb.sv : generated scan shift testbench", rule, "",
             "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  reg clock = 1'b0;")
    lines.append("  wire clock_late;")
    lines.append(f"  assign #({LATE_CLOCK_NS}) clock_late = clock;")
    lines.append(f"  reg [{width - 1}:0] scan_data = '0;")
    lines.append(f"  wire [{width - 1}:0] scan_result;")
    lines.append("  integer edge_count = 0;")
    lines.append("  integer errors = 0;")
    lines.append("")

    connections = []
    for name, (direction, bits) in netlist.ports.items():
        port = verilog_name(name)
        if name in late_clocks:
            connections.append(f".{port}(clock_late)")
        elif name in clocks:
            connections.append(f".{port}(clock)")
        elif name == scan_enable:
            connections.append(f".{port}(1'b1)")
        elif name == scan_in:
            connections.append(f".{port}(scan_data)")
        elif name == scan_out:
            connections.append(f".{port}(scan_result)")
        elif direction == "input":
            connections.append(f".{port}({len(bits)}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {verilog_name(netlist.module)} dut (")
    lines.append(",\n".join("    " + text for text in connections))
    lines.append("  );")
    lines.append("")

    # Streams and expected contents
    for index, (flops, parity) in sorted(chains.items()):
        length = len(flops)
        bits = stream_bits(index, cycles)
        lines.append(f"  // chain {index}, {length} flops")
        lines.append(f"  localparam [{cycles - 1}:0] STREAM_{index} = {vector_literal(bits)};")
        lines.append(f"  localparam integer LENGTH_{index} = {length};")
        lines.append(f"  localparam bit PARITY_{index} = 1'b{parity};")
        references = ",\n".join(f"    dut.{verilog_name(name)}.QN" for name, _ in reversed(flops))
        lines.append(f"  wire [{length - 1}:0] held_{index} = {{\n{references}\n  }};")
        for step in range(PEEK_EDGES):
            edge = longest + step
            expected = [bits[edge - 1 - position] ^ inversions
                        for position, (_, inversions) in enumerate(flops)]
            lines.append(f"  localparam [{length - 1}:0] HELD_{index}_{step} = {vector_literal(expected)};")
        lines.append("")

    lines.append("  initial begin")
    lines.append(f"    repeat ({cycles}) begin")
    for index in sorted(chains):
        lines.append(f"      scan_data[{index}] = STREAM_{index}[edge_count];")
    lines.append(f"      #{half} clock = 1'b1;")
    lines.append("      edge_count = edge_count + 1;")
    lines.append(f"      #{half} clock = 1'b0;")
    for index in sorted(chains):
        lines.append(f"      if (edge_count >= LENGTH_{index} &&")
        lines.append(f"          scan_result[{index}] !== (STREAM_{index}[edge_count - LENGTH_{index}] ^ PARITY_{index})) begin")
        lines.append("        errors = errors + 1;")
        lines.append(f"        if (errors <= 40) $display(\"OUT chain {index} edge %0d saw %b expected %b\", edge_count,")
        lines.append(f"                                   scan_result[{index}], STREAM_{index}[edge_count - LENGTH_{index}] ^ PARITY_{index});")
        lines.append("      end")
    for step in range(PEEK_EDGES):
        lines.append(f"      if (edge_count == {longest + step}) begin")
        for index, (flops, _) in sorted(chains.items()):
            lines.append(f"        if (held_{index} !== HELD_{index}_{step})")
            lines.append(f"          for (int k = 0; k < {len(flops)}; k++)")
            lines.append(f"            if (held_{index}[k] !== HELD_{index}_{step}[k]) begin")
            lines.append("              errors = errors + 1;")
            lines.append(f"              if (errors <= 40) $display(\"HELD chain {index} position %0d edge %0d saw %b expected %b\",")
            lines.append(f"                                         k, edge_count, held_{index}[k], HELD_{index}_{step}[k]);")
            lines.append("            end")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    $display(\"SHIFTED %0d edges, %0d mismatches\", edge_count, errors);")
    lines.append("    if (errors == 0) $display(\"SCAN PASS\");")
    lines.append("    else begin")
    lines.append("      $display(\"SCAN FAIL\");")
    lines.append("      $error(\"scan shift mismatches\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return cycles


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------


def read_used(path):
    """Spare cells that a metal-only change has put to use, one a line."""
    if not path:
        return set()
    with open(path) as listing:
        return {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True, help="stitched flat netlist")
    parser.add_argument("--chains", help="the flow's chain record (chain, domain, position, instance)")
    parser.add_argument("--work", required=True, help="folder for the testbench and the run")
    parser.add_argument("--simulator", help="simulator command that takes a file list (default: $GATE_SIM)")
    parser.add_argument("--cell-models", default=None,
                        help="folder of the kit's RVT cell models (default: under PLATFORM_DIR)")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--top", default=None)
    parser.add_argument("--clocks", nargs="*", default=["clk_pix", "clk_reg"])
    parser.add_argument("--late-clocks", nargs="*", default=["clk_pix"],
                        help=f"clock ports driven {LATE_CLOCK_NS:g} ns after the others")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for the simulation")
    parser.add_argument("--spares", default=None,
                        help="name pattern of spare flops, which belong to no chain")
    parser.add_argument("--used-spares", default=None,
                        help="file of spare cells that a change has joined to the chains")
    arguments = parser.parse_args()

    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL  {message}")

    # Netlist and record
    lefs = arguments.lef if arguments.lef is not None else default_lefs()
    model_dir = arguments.cell_models or os.path.join(os.environ.get("PLATFORM_DIR", ""),
                                                      "verilog", "stdcell")
    try:
        command = simulator_command(arguments.simulator)
        if not lefs:
            raise NetlistError("no LEF files given and PLATFORM_DIR names none")
        netlist = read_netlist(arguments.netlist, lefs, arguments.top)
        netlist.connect()
        record = read_record(arguments.chains) if arguments.chains else None
    except (NetlistError, OSError) as error:
        fail(str(error))
        print("FAIL")
        return 1
    print(f"read  {arguments.netlist}: module {display(netlist.module)}, "
          f"{len(netlist.instances)} instances")
    if record:
        print(f"read  {arguments.chains}: {len(record)} chains, "
              f"{sum(len(names) for names in record.values())} flops")
    else:
        print("note  no chain record given, so the traced order is taken as intended")

    for port in [arguments.scan_enable, arguments.scan_in, arguments.scan_out] + arguments.clocks \
            + arguments.late_clocks:
        if port not in netlist.ports:
            fail(f"netlist has no port {port}")
    if failures:
        print("FAIL")
        return 1
    scan_out_bits = set(netlist.ports[arguments.scan_out][1])
    width = len(netlist.ports[arguments.scan_in][1])

    # Flops and scan enable
    scan_flops = [i for i in netlist.instances.values() if is_scan_flop(netlist, i)]
    if arguments.spares:
        used = read_used(arguments.used_spares)
        spare_flops = [i for i in scan_flops if fnmatch.fnmatchcase(display(i.name), arguments.spares)
                       and display(i.name) not in used]
        scan_flops = [i for i in scan_flops if i not in spare_flops]
        print(f"spare flops {len(spare_flops)}, left out of the chains")
        if used:
            print(f"spare flops in use {len([n for n in used if n.endswith('_flop')])}, in the chains")
    plain_flops = [i for i in netlist.instances.values()
                   if FLOP_CELL.match(i.master) and not is_scan_flop(netlist, i)]
    print(f"scan flops {len(scan_flops)}, flops without scan {len(plain_flops)}")
    if not scan_flops:
        fail("no scan flops")
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, {display(plain_flops[0].name)} first")
    enable_port = arguments.scan_enable
    off_enable = [i for i in scan_flops
                  if not buffered_from(netlist, netlist.net(i, "SE") or "", enable_port)]
    print(f"scan enable reaches {len(scan_flops) - len(off_enable)} of {len(scan_flops)} scan flops")
    if off_enable:
        fail(f"{len(off_enable)} scan flops whose SE is not {enable_port}, "
             f"{display(off_enable[0].name)} first")
    gates = [i for i in netlist.instances.values() if CLOCK_GATE_CELL.match(i.master)]
    held_gates = [i for i in gates if not buffered_from(netlist, netlist.net(i, "SE") or "", enable_port)]
    print(f"scan enable reaches {len(gates) - len(held_gates)} of {len(gates)} clock gates")
    if held_gates:
        fail(f"{len(held_gates)} clock gates whose test enable is not {enable_port}, "
             f"{display(held_gates[0].name)} first")

    # Structure of each chain
    print()
    print(f"{'chain':>5} {'flops':>6} {'record':>7}  structure")
    expected = {}
    lengths = []
    chained = set()
    for index in range(width):
        latches = []
        order, parity, problem = trace_chain(netlist, index, arguments.scan_in,
                                             arguments.scan_out, scan_out_bits, latches)
        names = [display(instance.name) for instance, _ in order]
        lengths.append(len(names))
        chained.update(names)
        recorded = record.get(index) if record else None
        note = "ok"
        if problem:
            note = problem
            fail(f"chain {index} {problem}")
        elif recorded is not None and recorded != names:
            first = next((k for k, (a, b) in enumerate(zip(recorded, names)) if a != b),
                         min(len(recorded), len(names)))
            note = f"differs from the record at position {first}"
            fail(f"chain {index} {note}")
        for latch, after in latches:
            note += f", through latch {display(latch.name)} after position {after}"
        print(f"{index:>5} {len(order):>6} {len(recorded) if recorded is not None else '-':>7}  {note}")

        # The simulation expects the record's order, with the traced polarity
        # where the trace agrees and one inversion a flop elsewhere
        if recorded is not None and (problem or recorded != names):
            expected[index] = ([(name, (k + 1) % 2) for k, name in enumerate(recorded)],
                               len(recorded) % 2)
        elif not problem:
            expected[index] = ([(name, flop_parity) for name, (_, flop_parity) in zip(names, order)],
                               parity)
    if record:
        for index in sorted(set(record) ^ set(range(width))):
            fail(f"chain {index} is in only one of the record and the netlist")
    lost = [i for i in scan_flops if display(i.name) not in chained]
    if lost:
        fail(f"{len(lost)} scan flops in no chain, {display(lost[0].name)} first")
    print(f"chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops in chains")

    # Simulation
    keys = {display(name): name for name in netlist.instances}
    simulated = {}
    for index, (flops, parity) in expected.items():
        missing = [name for name, _ in flops if name not in keys]
        if missing:
            fail(f"chain {index} names {len(missing)} flops that the netlist lacks, {missing[0]} first")
        elif flops:
            simulated[index] = ([(keys[name], flop_parity) for name, flop_parity in flops], parity)
    for index in range(width):
        if index not in simulated:
            fail(f"chain {index} is not simulated")
    if not simulated:
        print("FAIL")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    models = os.path.join(work, "cells.v")
    bench = os.path.join(work, "scan_shift_tb.sv")
    file_list = os.path.join(work, "files.f")
    log_path = os.path.join(work, "simulation.log")
    try:
        model_count, stubs = write_cell_models(netlist, model_dir, arguments.macro_models, models)
    except (NetlistError, OSError) as error:
        fail(str(error))
        print("FAIL")
        return 1
    cycles = write_testbench(bench, netlist, simulated, set(arguments.clocks), set(arguments.late_clocks),
                             arguments.scan_enable, arguments.scan_in, arguments.scan_out)
    with open(file_list, "w") as stream:
        for path in [models] + [os.path.abspath(p) for p in arguments.macro_models] \
                + [os.path.abspath(arguments.netlist), bench]:
            stream.write(path + "\n")
    print()
    print(f"wrote {bench}: {len(simulated)} chains, {cycles} shift cycles at "
          f"{SHIFT_PERIOD_NS:g} ns, contents checked at {PEEK_EDGES} edges, "
          f"{' '.join(arguments.late_clocks) or 'no clock'} {LATE_CLOCK_NS:g} ns late")
    print(f"wrote {models}: {model_count} cell models, {stubs} empty physical cells")

    code, lines, seconds = run_simulation(command, file_list, log_path, arguments.timeout)
    print(f"ran   simulation in {seconds:.1f} s, exit {code}, log {log_path}")
    verdicts = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL", "SHIFTED"))]
    mismatches = [line for line in lines if line.startswith(("OUT ", "HELD "))]
    for line in mismatches[:20]:
        match = re.match(r"HELD chain (\d+) position (\d+)", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            line += f" ({display(simulated[chain][0][position][0])})"
        print(f"      {line}")
    for line in verdicts:
        print(f"      {line}")
    if code is None:
        fail(f"simulation ran past {arguments.timeout:g} s")
    elif "SCAN PASS" not in verdicts or code != 0:
        tail = [line for line in lines if line.strip()][-5:]
        if "SCAN FAIL" not in verdicts:
            for line in tail:
                print(f"      {line}")
        fail("shift simulation")

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)
