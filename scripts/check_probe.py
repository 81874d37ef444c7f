#!/usr/bin/env python3
# ============================================================================
# check_probe.py : a hand-off check on a wrong model failed for that reason
# ============================================================================
# Reads the log of a hand-off check that ran on a model made wrong on
# purpose. The probe holds when the pins and the signed-layout guard passed,
# every comparison ran to its summary, and the comparisons that the probe
# aims at (the one against sign-off's timing and the one in the chip
# wrapper for port arcs, the clock tree comparison for tree arcs) failed on
# faults alone, of the kind that the probe provokes. Any other failure
# means a comparison did not run to its end, and fails the probe.

import argparse
import re
import sys

SUMMARY = re.compile(r"^check_handoff (\w+): (\d+) passed, (\d+) failed$")
FAULT = re.compile(r"^FAIL (\w+)/(\w+) (\w+) (setup|hold): (.*)$")
DIFFERENCE = re.compile(r"^([-+]\d+\.\d+) ps from the (?:layout|netlist) at (\S+),")
UNTIMED = re.compile(r"^(\S+) has no timed path in the (?:black box|model),")
TREE = re.compile(r"^FAIL (\w+)/(\w+): tree (\S+) (min|max) (rise|fall) (rise|fall): (.*)$")
TREE_DIFFERENCE = re.compile(r"^([-+]\d+\.\d+) ps from the layout,")
COMPARISONS = ("timing", "tree", "chip")

# The comparisons that must fault each probe
AIMED = {
    "slow-early": ("timing", "chip"),
    "late-underated": ("timing", "chip"),
    "tree-underated": ("tree",),
    "swapped-derates": ("timing", "tree", "chip"),
    "drop-port": ("timing", "chip"),
    "writer-resets": ("timing", "chip"),
}

# The faults that each probe must provoke in the port comparisons: optimistic
# slack in a check, or a fault at one of the ports
OPTIMISTIC = {
    "slow-early": ("hold",),
    "late-underated": ("setup",),
    "tree-underated": (),
    "swapped-derates": ("hold", "setup"),
    "drop-port": (),
    "writer-resets": (),
}
PORTS = {"drop-port": ("vo_data[3]",), "writer-resets": ("rst_pix_n", "rst_reg_n")}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Judge a hand-off check run on a wrong model.")
    parser.add_argument("log")
    parser.add_argument("--probe", required=True, choices=sorted(OPTIMISTIC))
    parser.add_argument("--ports", nargs="+", help="ports of which one must be faulted")
    args = parser.parse_args(argv)

    try:
        with open(args.log) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        print(f"probe {args.probe}: {error}")
        return 1

    summaries = {}
    section = None
    faults = {name: [] for name in COMPARISONS}
    problems = []
    guard = False
    for line in lines:
        summary = SUMMARY.match(line)
        if summary:
            summaries[summary.group(1)] = (int(summary.group(2)), int(summary.group(3)))
            section = None
            continue
        if line.startswith("clock tree tolerance "):
            section = "tree"
            continue
        if line.startswith("tolerance "):
            section = "timing" if "timing" not in summaries else "chip"
            continue
        if line.startswith("PASS signed layout"):
            guard = True
            continue
        if not line.startswith("FAIL "):
            continue
        if section == "tree":
            tree = TREE.match(line)
            difference = TREE_DIFFERENCE.match(tree.group(7)) if tree else None
            if not tree:
                problems.append(line)
            elif difference:
                faults["tree"].append((float(difference.group(1)), tree.group(3),
                                       f"{tree.group(4)} {tree.group(5)}", tree.group(1), tree.group(2)))
            elif tree.group(7).startswith("the model has no "):
                faults["tree"].append((None, tree.group(3), f"{tree.group(4)} {tree.group(5)}",
                                       tree.group(1), tree.group(2)))
            else:
                problems.append(line)
            continue
        fault = FAULT.match(line)
        if section is None or not fault:
            problems.append(line)
            continue
        detail = fault.group(5)
        difference = DIFFERENCE.match(detail)
        untimed = UNTIMED.match(detail)
        if difference:
            faults[section].append((float(difference.group(1)), difference.group(2), fault.group(4),
                                    fault.group(1), fault.group(2)))
        elif untimed:
            faults[section].append((None, untimed.group(1), fault.group(4), fault.group(1), fault.group(2)))
        else:
            problems.append(line)

    if summaries.get("pins", (0, 1))[1] or "pins" not in summaries:
        problems.append("the pins check did not pass")
    if not guard:
        problems.append("the signed-layout guard did not pass")
    for name in COMPARISONS:
        if name not in summaries:
            problems.append(f"the {name} comparison gave no summary")
            continue
        if name not in AIMED[args.probe]:
            continue
        if not faults[name]:
            problems.append(f"the {name} comparison found no {'tree' if name == 'tree' else 'port'} fault")
        if name == "tree":
            continue
        ports = args.ports or PORTS.get(args.probe)
        if ports and not any(port in ports for _, port, *_ in faults[name]):
            problems.append(f"the {name} comparison did not fault {' or '.join(ports)}")
        for check in OPTIMISTIC[args.probe]:
            if not any(kind == check and value is not None and value > 0 for value, _, kind, *_ in faults[name]):
                problems.append(f"the {name} comparison found no optimistic {check}")

    for name in COMPARISONS:
        timed = [fault for fault in faults[name] if fault[0] is not None]
        worst = max(timed, default=None, key=lambda fault: abs(fault[0]))
        text = f"{len(faults[name])} {'tree' if name == 'tree' else 'port'} faults"
        if worst:
            text += f", largest {worst[0]:+.2f} ps at {worst[1]} {worst[2]} ({worst[3]} {worst[4]})"
        untimed = sorted({fault[1] for fault in faults[name] if fault[0] is None})
        if untimed:
            text += f", untimed {' '.join(untimed)}"
        print(f"probe {args.probe}: {name} comparison: {text}")
    for problem in problems:
        print(f"probe {args.probe}: FAIL {problem}")
    print(f"probe {args.probe}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
