#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of the netlist
# ============================================================================

import argparse
import os
import re
import sys
import traceback

from check_clock_gating import NetlistError, display, read_netlist
from scan_shift import run_simulation, simulator_command, write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "reset_x_tb.sv")

OUTPUT_LINE = re.compile(r"^OUTPUT (\S+) checked (\d+) unknown (\d+) wrong (\d+) first (\d+)$")

# Outputs of the register clock, whose edges the testbench counts on clk_reg
REGISTER_OUTPUTS = ("s_axi_",)

EXPECTED_OUTPUTS = [
    "mv_ready", "vo_valid", "vo_sof", "vo_eol", "vo_data",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "s_axi_bresp", "s_axi_rresp",
]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the netlist")
    parser.add_argument("--netlist", required=True, help="synthesized or final flat netlist")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--simulator", help="simulator command that takes a file list (default: $GATE_SIM)")
    parser.add_argument("--testbench", default=TESTBENCH)
    parser.add_argument("--cell-models", default=None,
                        help="folder of the kit's RVT cell models (default: under PLATFORM_DIR)")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--top", default=None)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the simulation")
    arguments = parser.parse_args()

    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL  {message}")

    model_dir = arguments.cell_models or os.path.join(os.environ.get("PLATFORM_DIR", ""),
                                                      "verilog", "stdcell")
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    models = os.path.join(work, "cells.v")
    file_list = os.path.join(work, "files.f")
    log_path = os.path.join(work, "simulation.log")
    try:
        command = simulator_command(arguments.simulator)
        if not os.path.isfile(arguments.testbench):
            raise NetlistError(f"{arguments.testbench}: no such file")
        netlist = read_netlist(arguments.netlist, [], arguments.top)
        print(f"read  {arguments.netlist}: module {display(netlist.module)}, "
              f"{len(netlist.instances)} instances")
        model_count, stubs = write_cell_models(netlist, model_dir, arguments.macro_models, models)
    except (NetlistError, OSError) as error:
        fail(str(error))
        print("FAIL")
        return 1
    print(f"wrote {models}: {model_count} cell models, {stubs} empty physical cells")
    with open(file_list, "w") as stream:
        for path in [models] + arguments.macro_models + [arguments.netlist, arguments.testbench]:
            stream.write(os.path.abspath(path) + "\n")

    code, lines, seconds = run_simulation(command, file_list, log_path, arguments.timeout)
    print(f"ran   simulation in {seconds:.1f} s, exit {code}, log {log_path}")

    # Results
    start = [line for line in lines if line.startswith("START ")]
    for line in start + [line for line in lines if line.startswith("RESET ") and "edge" in line]:
        print(f"      {line}")
    if not start:
        fail("the testbench printed no START line")
    elif start[0].startswith("START 0 "):
        fail("no output was unknown before the first edge, so the run did not start from X")

    seen = {}
    for line in lines:
        match = OUTPUT_LINE.match(line)
        if match:
            seen[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    print()
    print(f"{'output':<14} {'checked':>8} {'unknown':>8} {'wrong':>6} {'first':>6}   verdict")
    for name in EXPECTED_OUTPUTS:
        if name not in seen:
            fail(f"no result for {name}")
            continue
        checked, unknown, wrong, first = seen[name]
        clock = "clk_reg" if name.startswith(REGISTER_OUTPUTS) else "clk_pix"
        verdict = "ok" if checked and not unknown and not wrong else "FAIL"
        where = f"{first:>6}" if first else f"{'-':>6}"
        print(f"{name:<14} {checked:>8} {unknown:>8} {wrong:>6} {where}   {verdict}")
        if verdict == "FAIL":
            if not checked:
                fail(f"{name} never checked")
            else:
                fail(f"{name} unknown in {unknown} and wrong in {wrong} of {checked} samples, "
                     f"first at {clock} edge {first}")
    print()

    verdicts = [line for line in lines if line in ("RESET PASS", "RESET FAIL")]
    if code is None:
        fail(f"simulation ran past {arguments.timeout:g} s")
    elif not verdicts:
        for line in [line for line in lines if line.strip()][-5:]:
            print(f"      {line}")
        fail("the testbench gave no verdict")
    elif verdicts[-1] != "RESET PASS" or code != 0:
        if not failures:
            fail(f"the testbench says {verdicts[-1]}, exit {code}")

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)
