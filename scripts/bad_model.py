#!/usr/bin/env python3
# ============================================================================
# bad_model.py : a timing model made wrong on purpose, for the hand-off probes
# ============================================================================
# The hand-off comparisons must fail on a model that is wrong. This writes
# one of two such models from a good one:
#
#   slow-early   the early clock-to-output arcs (the groups with an sdf_cond)
#                of every output times FACTOR, so that hold at the outputs
#                reads optimistic
#   drop-port    every timing group of the pin PORT removed, so that the
#                port has no timed path in the model

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from correct_model import Group, all_pins, parse, scale_tables, the_cell  # noqa: E402


def slow_early(cell, factor):
    count = 0
    for pin in all_pins(cell):
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type") or "combinational"
            if kind in ("rising_edge", "falling_edge") and timing.attribute("sdf_cond") is not None:
                count += scale_tables(timing, factor)
    if not count:
        raise ValueError("the model has no early clock-to-output arc")
    return f"{count} early clock-to-output tables times {factor:g}"


def drop_port(cell, port):
    pins = [pin for pin in all_pins(cell) if pin.name == port]
    if len(pins) != 1:
        raise ValueError(f"the model has {len(pins)} pins named {port}")
    pin = pins[0]
    kept = [item for item in pin.items if not (isinstance(item, Group) and item.kind == "timing")]
    removed = len(pin.items) - len(kept)
    if not removed:
        raise ValueError(f"pin {port} has no arc to remove")
    pin.items = kept
    return f"{removed} timing groups of {port} removed"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a timing model made wrong on purpose.")
    parser.add_argument("kind", choices=("slow-early", "drop-port"))
    parser.add_argument("model", help="the good model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, default=1.10, help="slow-early: factor on the early arcs")
    parser.add_argument("--port", default="vo_data[3]", help="drop-port: the pin whose arcs go")
    args = parser.parse_args(argv)

    try:
        preamble, library = parse(args.model)
        cell = the_cell(library, args.model)
        if args.kind == "slow-early":
            done = slow_early(cell, args.factor)
        else:
            done = drop_port(cell, args.port)
    except (OSError, ValueError) as error:
        print(f"bad_model: {error}", file=sys.stderr)
        return 1

    note = f"/* Made wrong on purpose by scripts/bad_model.py {args.kind}: {done}. */"
    with open(args.out, "w") as stream:
        stream.write("\n".join(preamble[:1] + [note] + preamble[1:] + list(library.lines())) + "\n")
    print(f"bad_model: {args.out}: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
