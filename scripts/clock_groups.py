#!/usr/bin/env python3
# ============================================================================
# clock_groups.py : worst sign-off slack by launch and capture clock
# ============================================================================

import argparse
import os
import sys
import traceback
from collections import defaultdict

from check_clock_gating import ClockTracer, default_lefs, display, read_netlist

KINDS = {"setup": "setup", "latch setup": "setup", "output setup": "setup",
         "hold": "hold", "output hold": "hold", "recovery": "setup", "removal": "hold"}


def read_timing(path):
    """Port budget clocks, slack rows and the overall worst of one session."""
    clocks = {}
    slacks = []
    worst = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = next((f[len("clocks:"):] for f in fields if f.startswith("clocks:")), None)
                ports = next((f[len("ports:"):] for f in fields if f.startswith("ports:")), None)
                if clock is None or ports is None:
                    raise ValueError(f"{path}:{number}: no clock or port in {line.strip()!r}")
                for port in ports.split(","):
                    clocks[port] = clock
            elif kind == "slack":
                if len(fields) < 7 or fields[2] not in KINDS:
                    raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
                slacks.append((KINDS[fields[2]], float(fields[4]), fields[5], fields[6]))
            elif kind == "worst":
                worst["setup" if fields[1] == "max" else "hold"] = float(fields[2])
    if not slacks or set(worst) != {"setup", "hold"}:
        raise ValueError(f"{path}: no slack rows or no worst setup and hold")
    return clocks, slacks, worst


class Domains:
    """Clock port behind the clock pin of each register, gate and macro."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.tracer = ClockTracer(netlist)
        self.instances = {display(name): instance for name, instance in netlist.instances.items()}
        self.memo = {}

    def of(self, instance_name):
        if instance_name not in self.memo:
            instance = self.instances.get(instance_name)
            if instance is None:
                raise ValueError(f"the netlist has no instance {instance_name}")
            pins = self.netlist.directions.get(instance.master, {})
            clock_pin = next((p for p in ("CLK", "clk") if p in pins), None)
            if clock_pin is None:
                raise ValueError(f"{instance_name} ({instance.master}) has no clock pin")
            root, _, _ = self.tracer.pin(instance, clock_pin)
            self.memo[instance_name] = display(root)
        return self.memo[instance_name]


def side(pin, budgets, domains, is_end):
    """Clock of a path's start or end: a register's, or a port's budget clock."""
    if "/" in pin:
        return domains.of(pin.rsplit("/", 1)[0])
    clock = budgets.get(pin)
    if clock is None:
        return f"{pin} (no budget)"
    return f"{'out' if is_end else 'in'} {clock}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Worst slack by clock group from sign-off's timing facts")
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--corners", nargs="*", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="*", default=["func", "shift"])
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off timed")
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args(argv)

    lefs = arguments.lef if arguments.lef is not None else default_lefs()
    if not lefs:
        raise ValueError("no LEF files given and PLATFORM_DIR names none")
    netlist = read_netlist(arguments.netlist, lefs)
    netlist.connect()
    domains = Domains(netlist)
    failures = 0
    print("Each endpoint gives its worst path only, so a group's figure is the worst over the")
    print("endpoints whose worst path lies in that group.")
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.timing, mode, corner, "sta.tsv")
            budgets, slacks, worst = read_timing(path)
            groups = defaultdict(lambda: {"setup": None, "hold": None, "count": 0})
            for kind, value, end, start in slacks:
                launch = side(start, budgets, domains, False)
                capture = side(end, budgets, domains, True)
                group = groups[(launch, capture)]
                group["count"] += 1
                if group[kind] is None or value < group[kind]:
                    group[kind] = value
            print()
            print(f"{mode} {corner}: {path}")
            print(f"  {'launch':<22} {'capture':<22} {'setup (ps)':>11} {'hold (ps)':>10} {'endpoints':>10}")
            for (launch, capture), group in sorted(groups.items()):
                setup = f"{1000 * group['setup']:.1f}" if group["setup"] is not None else "-"
                hold = f"{1000 * group['hold']:.1f}" if group["hold"] is not None else "-"
                print(f"  {launch:<22} {capture:<22} {setup:>11} {hold:>10} {group['count']:>10}")
            for kind in ("setup", "hold"):
                least = min(g[kind] for g in groups.values() if g[kind] is not None)
                if abs(least - worst[kind]) > 1e-6:
                    print(f"FAIL  {mode} {corner}: worst {kind} of the groups {1000 * least:.1f} ps, "
                          f"the session's {1000 * worst[kind]:.1f} ps")
                    failures += 1
    print()
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)
