#!/usr/bin/env python3
# ============================================================================
# chip_constraints.py : hand-off constraints for a model instance at the chip
# ============================================================================

import argparse
import os
import re
import sys

DELAY = re.compile(r"^\s*(set_input_delay|set_output_delay)\s+(-?[0-9.]+)\s+(.*)$")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]+)\}\]")
REFERENCE = re.compile(r"\s*-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
LIBRARY = re.compile(r"\s*-library\s+\S+")


def read_arrival(path):
    """Mean clock arrival at the registers, by clock."""
    mean = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "clock":
                continue
            try:
                if len(words) != 5:
                    raise ValueError
                mean[words[0]] = float(words[4])
            except ValueError:
                raise ValueError(f"{path}, line {number}: unread clock arrival '{line.strip()}'") from None
    if not mean:
        raise ValueError(f"{path}: no clock arrival")
    return mean


def convert(text, mean):
    """The constraints as a chip applies them to a model instance, and the
    number of external delays moved."""
    lines = []
    moved = 0
    for line in text.replace("\\\n", " ").split("\n"):
        if re.match(r"^\s*current_design\s", line):
            continue

        # The model's arcs carry the block's derates already, and a chip
        # derates with its own figures, so the block's are left out.
        if line.strip().startswith("set_timing_derate"):
            continue
        delay = DELAY.match(line)
        if delay:
            command, value, rest = delay.groups()
            clock = CLOCK.search(rest)
            if not clock or clock.group(1) not in mean:
                raise ValueError(f"no clock arrival for '{line.strip()}'")
            rest = REFERENCE.sub("", rest)
            arrival = mean[clock.group(1)]
            value = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
            line = f"{command} {value:.4f} {rest}"
            moved += 1
        elif line.strip().startswith("set_driving_cell "):
            line = LIBRARY.sub("", line)
        elif "-reference_pin" in line:
            raise ValueError(f"a reference pin outside an external delay: '{line.strip()}'")
        lines.append(line)
    if not moved:
        raise ValueError("no external delay")
    return "\n".join(lines), moved


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the chip's constraints of a model instance.")
    parser.add_argument("sdc", help="hand-off constraints of one mode")
    parser.add_argument("--arrival", required=True, help="clock arrival file of the model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        mean = read_arrival(args.arrival)
        with open(args.sdc) as stream:
            text, moved = convert(stream.read(), mean)
    except (OSError, ValueError) as error:
        print(f"chip_constraints: {args.sdc}: {error}", file=sys.stderr)
        return 1

    arrivals = ", ".join(f"{clock} {value:.2f} ps" for clock, value in sorted(mean.items()))
    note = (f"# Written by scripts/chip_constraints.py from {os.path.basename(args.sdc)} and "
            f"{os.path.basename(args.arrival)}.\n"
            f"# External delays count from the chip's clock at the block's pins: each moved by the mean\n"
            f"# clock arrival at the block's registers ({arrivals}), without reference pins.\n"
            f"# The block's timing derates are left out: the chip applies its own.\n")
    with open(args.out, "w") as stream:
        stream.write(note + text + ("" if text.endswith("\n") else "\n"))
    print(f"chip_constraints: {args.out}: {moved} external delays moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
