#!/usr/bin/env python3
# ============================================================================
# compare_model_arcs.py : arcs of two timing models, equal or not, by kind
# ============================================================================

import argparse
import re
import sys
from collections import Counter

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TIMING = re.compile(r"^\s*timing\s*\(")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;')
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)


class ModelError(Exception):
    pass


def arcs(path):
    """Tables of each arc, keyed by pin, related pin and timing type."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    found = {}
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line) and pin is not None:
            depth = line.count("{") - line.count("}")
            block = [line]
            index += 1
            while index < len(lines) and depth > 0:
                block.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            attributes = {}
            for entry in block:
                attribute = ATTRIBUTE.match(entry)
                if attribute:
                    attributes[attribute.group(1)] = attribute.group(2).strip()
            # A pin can hold several groups of one kind (min and max, say),
            # which are told apart by their order
            key = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""))
            count = sum(1 for other in found if other[:4] == key)
            found[key + (count,)] = [re.sub(r"\s+", "", values) for values in VALUES.findall("\n".join(block))]
            continue
        index += 1
    if not found:
        raise ModelError(f"{path}: no timing arc")
    return found


def kind(key, clocks):
    pin, related, timing_type = key[:3]
    if timing_type.startswith(("setup", "hold", "recovery", "removal")):
        return timing_type.split("_")[0]
    if timing_type in ("min_pulse_width", "minimum_period"):
        return "pulse and period"
    if timing_type.endswith("edge"):
        return "clock to output"
    if related in clocks:
        return "clock tree"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description="arcs of two timing models by kind")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--clocks", nargs="*", default=["clk_pix", "clk_reg"])
    arguments = parser.parse_args()

    try:
        first = arcs(arguments.first)
        second = arcs(arguments.second)
    except (ModelError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    if set(first) != set(second):
        print(f"FAIL  the models have different arcs: {len(set(first) ^ set(second))} unmatched")
        return 1

    equal = Counter()
    different = Counter()
    for key, tables in first.items():
        if tables == second[key]:
            equal[kind(key, arguments.clocks)] += 1
        else:
            different[kind(key, arguments.clocks)] += 1
    print(f"{'arcs':<20} {'equal':>7} {'different':>10}")
    for name in sorted(set(equal) | set(different)):
        print(f"{name:<20} {equal[name]:>7} {different[name]:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
