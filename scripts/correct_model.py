#!/usr/bin/env python3
# ============================================================================
# correct_model.py : derated and clockless arcs of a timing model
# ============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
HEADER = re.compile(r"^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{\s*$")
ONE_LINE = re.compile(r"^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{.*\}")


class Group:
    """A Liberty group as its header line, its own lines and its subgroups,
    kept in order so that the file is written back as it was read."""

    def __init__(self, kind, name, header):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.header = header
        self.items = []
        self.footer = None

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"\s*{key}\s*:\s*(.*?)\s*;\s*$", item)
                if match:
                    return match.group(1).strip('"')
        return None

    def lines(self):
        yield self.header
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.footer


def parse(path):
    """The file's lines ahead of the library group, and the library."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    preamble = []
    stack = []
    library = None
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        if not header and ONE_LINE.match(line):
            raise ValueError(f"{path}, line {number}: a group on one line is not read")
        if header:
            group = Group(header.group(1), header.group(2), line)
            if stack:
                stack[-1].items.append(group)
            elif library is None:
                library = group
            else:
                raise ValueError(f"{path}, line {number}: a second library group")
            stack.append(group)
        elif line.strip() == "}" and stack:
            stack.pop().footer = line
        elif stack:
            stack[-1].items.append(line)
        elif library is None:
            preamble.append(line)
        elif line.strip():
            raise ValueError(f"{path}, line {number}: text after the library group")
    if library is None or stack:
        raise ValueError(f"{path}: no complete library group")
    return preamble, library


def all_pins(group):
    """Pins of a cell, those inside its buses included."""
    for item in group.items:
        if isinstance(item, Group):
            if item.kind == "pin":
                yield item
            elif item.kind in ("bus", "bundle"):
                yield from all_pins(item)


def the_cell(library, path):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    return cells[0]


def scale_tables(timing, factor):
    """Multiply the delay tables of a timing group, leaving slews alone."""
    count = 0
    for table in timing.items:
        if not (isinstance(table, Group) and table.kind in ("cell_rise", "cell_fall")):
            continue
        inside = False
        for index, item in enumerate(table.items):
            if not isinstance(item, str):
                continue
            if item.lstrip().startswith("values"):
                inside = True
                head, _, tail = item.partition("values")
                item = head + "values" + NUMBER.sub(
                    lambda number: f"{float(number.group(0)) * factor:.2f}", tail)
                table.items[index] = item
            elif inside:
                table.items[index] = NUMBER.sub(
                    lambda number: f"{float(number.group(0)) * factor:.2f}", item)
            if inside and item.rstrip().endswith(");"):
                inside = False
        count += 1
    return count


def derate(cell, early, late):
    """Early and late factors on clock-to-output, combinational and clock
    tree arcs. Early arcs stand in the groups with an sdf_cond."""
    counts = {"early": 0, "late": 0}
    for pin in all_pins(cell):
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type") or "combinational"
            if kind in ("rising_edge", "falling_edge", "combinational"):
                side = "early" if timing.attribute("sdf_cond") is not None else "late"
            elif kind == "min_clock_tree_path":
                side = "early"
            elif kind == "max_clock_tree_path":
                side = "late"
            else:
                continue
            counts[side] += scale_tables(timing, early if side == "early" else late)
    return counts


def templates_of(timing):
    names = set()
    for table in timing.items:
        if isinstance(table, Group) and table.name and table.name != "scalar":
            names.add(table.name)
    return names


def splice(library, cell, ideal_library, ideal_cell, pins):
    """Replace the timing groups of the pins with those of the model with
    ideal clocks, bringing their table templates along under new names."""
    ideal_templates = {group.name: group for group in ideal_library.items
                       if isinstance(group, Group) and group.kind.endswith("_template")}
    ours = {pin.name: pin for pin in all_pins(cell)}
    theirs = {pin.name: pin for pin in all_pins(ideal_cell)}
    needed = set()
    replaced = 0
    for name in pins:
        if name not in ours or name not in theirs:
            raise ValueError(f"pin {name} is missing from a model")
        pin = ours[name]
        timings = theirs[name].groups("timing")
        if not timings:
            raise ValueError(f"pin {name} has no arc in the model with ideal clocks")
        for timing in timings:
            needed |= templates_of(timing)
        kept = [item for item in pin.items if not (isinstance(item, Group) and item.kind == "timing")]
        pin.items = kept + timings
        replaced += len(timings)

    renamed = {}
    for name in sorted(needed):
        if name not in ideal_templates:
            raise ValueError(f"template {name} is not in the model with ideal clocks")
        renamed[name] = f"ideal_{name}"
    for name in pins:
        for timing in ours[name].groups("timing"):
            for table in timing.items:
                if isinstance(table, Group) and table.name in renamed:
                    table.header = table.header.replace(f"({table.name})", f"({renamed[table.name]})")
                    table.name = renamed[table.name]
    position = library.items.index(cell)
    for name, new in renamed.items():
        template = ideal_templates[name]
        template.header = template.header.replace(f"({name})", f"({new})")
        template.name = new
        library.items.insert(position, template)
        position += 1
    return replaced


def read_step(path):
    step = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("early", "late") and len(words) == 2:
                step[words[0]] = float(words[1])
            elif words[0] == "unclocked":
                step["unclocked"] = words[1:]
            else:
                raise ValueError(f"{path}, line {number}: unread line '{line.strip()}'")
    for key in ("early", "late", "unclocked"):
        if key not in step:
            raise ValueError(f"{path}: no {key} line")
    return step


def main(argv=None):
    parser = argparse.ArgumentParser(description="Correct the arcs of a written timing model.")
    parser.add_argument("--writer", required=True, help="model as written, clocks propagated")
    parser.add_argument("--ideal", required=True, help="model as written, clocks ideal")
    parser.add_argument("--step", required=True, help="derates and clockless inputs of the constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        step = read_step(args.step)
        preamble, library = parse(args.writer)
        _, ideal_library = parse(args.ideal)
        cell = the_cell(library, args.writer)
        ideal_cell = the_cell(ideal_library, args.ideal)
        counts = derate(cell, step["early"], step["late"])
        spliced = splice(library, cell, ideal_library, ideal_cell, step["unclocked"])
    except (OSError, ValueError) as error:
        print(f"correct_model: {error}", file=sys.stderr)
        return 1
    if not counts["early"] or not counts["late"]:
        print(f"correct_model: {args.writer} has no early or no late delay table", file=sys.stderr)
        return 1

    note = (f"/* Corrected by scripts/correct_model.py: delay tables of clock-to-output and clock tree "
            f"arcs times {step['early']:g} early ({counts['early']}) and {step['late']:g} late "
            f"({counts['late']}); arcs of {' '.join(step['unclocked']) or 'no input'} "
            f"from ideal clocks ({spliced}). */")
    with open(args.out, "w") as stream:
        stream.write("\n".join(preamble[:1] + [note] + preamble[1:] + list(library.lines())) + "\n")
    print(f"correct_model: {args.out}: {counts['early']} early and {counts['late']} late tables derated, "
          f"{spliced} arcs from ideal clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
