#!/usr/bin/env python3
# ============================================================================
# bad_model.py : a timing model made wrong on purpose, for the hand-off probes
# ============================================================================
# The hand-off comparisons must fail on a model that is wrong. This writes
# one such model from a good one, each undoing or spoiling one part of the
# model step:
#
#   slow-early       early clock-to-output arcs (the groups with an sdf_cond)
#                    times FACTOR, so that hold at the outputs reads
#                    optimistic
#   drop-port        every timing group of the pin PORT removed, so that the
#                    port has no timed path in the model
#   late-underated   late clock-to-output and combinational arcs divided by
#                    the late derate, as the writer leaves them
#   tree-underated   clock tree arcs divided by their derates, as the writer
#                    leaves them
#   swapped-derates  early arcs carrying the late derate and late arcs the
#                    early one
#   writer-resets    the arcs of the clockless inputs PORTS taken from the
#                    writer's model with propagated clocks

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from correct_model import Group, all_pins, parse, scale_tables, the_cell  # noqa: E402

DEFAULT_FACTOR = {"slow-early": 1.10}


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


def side_of(timing):
    """early, late or None, as the model step sorts a timing group."""
    kind = timing.attribute("timing_type") or "combinational"
    if kind in ("rising_edge", "falling_edge", "combinational"):
        return "early" if timing.attribute("sdf_cond") is not None else "late"
    if kind == "min_clock_tree_path":
        return "early tree"
    if kind == "max_clock_tree_path":
        return "late tree"
    return None


def scale_sides(cell, factors):
    """Multiply the delay tables of each side named in factors."""
    counts = dict.fromkeys(factors, 0)
    for pin in all_pins(cell):
        for timing in pin.groups("timing"):
            side = side_of(timing)
            if side in factors:
                counts[side] += scale_tables(timing, factors[side])
    missing = [side for side, count in counts.items() if not count]
    if missing:
        raise ValueError(f"the model has no {missing[0]} arc")
    return ", ".join(f"{count} {side} tables times {factors[side]:.4f}" for side, count in counts.items())


def writer_resets(cell, writer_cell, ports, templates):
    """Replace the arcs of the ports with the writer's, whose tables use
    templates that the corrected model keeps."""
    ours = {pin.name: pin for pin in all_pins(cell)}
    theirs = {pin.name: pin for pin in all_pins(writer_cell)}
    replaced = 0
    for port in ports:
        if port not in ours or port not in theirs:
            raise ValueError(f"pin {port} is missing from a model")
        timings = theirs[port].groups("timing")
        if not timings:
            raise ValueError(f"pin {port} has no arc in the writer's model")
        for timing in timings:
            for table in timing.items:
                if isinstance(table, Group) and table.name and table.name != "scalar" \
                        and table.name not in templates:
                    raise ValueError(f"template {table.name} is not in the model")
        pin = ours[port]
        pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.kind == "timing")] \
            + timings
        replaced += len(timings)
    return f"{replaced} arcs of {' '.join(ports)} from the writer's model"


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
    parser.add_argument("kind", choices=("slow-early", "drop-port", "late-underated", "tree-underated",
                                         "swapped-derates", "writer-resets"))
    parser.add_argument("model", help="the good model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, help="slow-early: factor on the early arcs (1.10)")
    parser.add_argument("--port", default="vo_data[3]", help="drop-port: the pin whose arcs go")
    parser.add_argument("--early", type=float, default=0.95, help="early derate of the constraints")
    parser.add_argument("--late", type=float, default=1.05, help="late derate of the constraints")
    parser.add_argument("--writer", help="writer-resets: the writer's model with propagated clocks")
    parser.add_argument("--ports", nargs="+", default=["rst_pix_n", "rst_reg_n"],
                        help="writer-resets: the clockless inputs")
    args = parser.parse_args(argv)

    try:
        preamble, library = parse(args.model)
        cell = the_cell(library, args.model)
        if args.kind == "slow-early":
            done = slow_early(cell, args.factor or DEFAULT_FACTOR["slow-early"])
        elif args.kind == "drop-port":
            done = drop_port(cell, args.port)
        elif args.kind == "late-underated":
            done = scale_sides(cell, {"late": 1 / args.late})
        elif args.kind == "tree-underated":
            done = scale_sides(cell, {"early tree": 1 / args.early, "late tree": 1 / args.late})
        elif args.kind == "swapped-derates":
            done = scale_sides(cell, {"early": args.late / args.early, "late": args.early / args.late,
                                      "early tree": args.late / args.early,
                                      "late tree": args.early / args.late})
        else:
            if not args.writer:
                raise ValueError("writer-resets needs --writer")
            _, writer_library = parse(args.writer)
            templates = {group.name for group in library.items
                         if isinstance(group, Group) and group.kind.endswith("_template")}
            done = writer_resets(cell, the_cell(writer_library, args.writer), args.ports, templates)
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
