#!/usr/bin/env python3
# ============================================================================
# correct_model.py : derated, clockless and driven arcs of a timing model
# ============================================================================

import argparse
import gzip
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
        return parse_text(stream.read(), path)


def parse_text(text, path):
    lines = text.split("\n")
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


def rewrite_values(table, change):
    """Apply change to every number of a table's values attribute."""
    inside = False
    for index, item in enumerate(table.items):
        if not isinstance(item, str):
            continue
        if item.lstrip().startswith("values"):
            inside = True
            head, _, tail = item.partition("values")
            item = head + "values" + NUMBER.sub(lambda number: f"{change(float(number.group(0))):.2f}", tail)
            table.items[index] = item
        elif inside:
            item = NUMBER.sub(lambda number: f"{change(float(number.group(0))):.2f}", item)
            table.items[index] = item
        if inside and item.rstrip().endswith(");"):
            inside = False


def scale_tables(timing, factor):
    """Multiply the delay tables of a timing group, leaving slews alone."""
    count = 0
    for table in timing.items:
        if isinstance(table, Group) and table.kind in ("cell_rise", "cell_fall"):
            rewrite_values(table, lambda value: value * factor)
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


# ----------------------------------------------------------------------------
# Input arcs for the driving cell
# ----------------------------------------------------------------------------

CONSTRAINT_CHECKS = {"setup_rising": "setup", "setup_falling": "setup",
                     "recovery_rising": "setup", "recovery_falling": "setup",
                     "hold_rising": "hold", "hold_falling": "hold",
                     "removal_rising": "hold", "removal_falling": "hold"}
CONSTRAINT_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}
OTHER_EDGE = {"rise": "fall", "fall": "rise"}


def table_rows(table):
    """The rows of a table's values attribute, which may run over several
    lines, one quoted string a row."""
    text = ""
    inside = False
    for item in table.items:
        if not isinstance(item, str):
            continue
        if item.lstrip().startswith("values"):
            inside = True
        if inside:
            text += item
            if item.rstrip().endswith(");"):
                break
    if not inside:
        raise ValueError(f"table {table.name} has no values")
    rows = re.findall(r'"([^"]*)"', text)
    return [[float(value) for value in row.replace(",", " ").split()] for row in rows]


def table_axis(table, templates, number):
    """index_N of a table, its own or its template's."""
    for group in (table, templates.get(table.name)):
        if group is None:
            continue
        for item in group.items:
            if isinstance(item, str) and re.match(rf"\s*index_{number}\s*\(", item):
                text = item.split("(", 1)[1].rsplit(")", 1)[0]
                return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]
    raise ValueError(f"table {table.name} has no index_{number}")


def interpolate(axis, values, point):
    """Linear in one variable, extrapolated beyond the ends of the axis as
    the timers do."""
    if len(axis) != len(values) or not values:
        raise ValueError(f"{len(values)} values on an axis of {len(axis)}")
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def look_up(table, templates, point):
    """Value of a table of at most two variables at a point given as
    {variable: value}; a variable that the table lacks is ignored."""
    rows = table_rows(table)
    if table.name == "scalar":
        return rows[0][0]
    template = templates.get(table.name)
    if template is None:
        raise ValueError(f"no template {table.name}")
    variables = [template.attribute(f"variable_{number}") for number in (1, 2, 3)]
    if variables[2] is not None or variables[0] is None:
        raise ValueError(f"template {table.name} has not one or two variables")
    for variable in variables[:2]:
        if variable is not None and variable not in point:
            raise ValueError(f"no value for {variable} of template {table.name}")
    first = table_axis(table, templates, 1)
    if variables[1] is None:
        return interpolate(first, [value for row in rows for value in row], point[variables[0]])
    second = table_axis(table, templates, 2)
    along = [interpolate(second, row, point[variables[1]]) for row in rows]
    return interpolate(first, along, point[variables[0]])


def library_templates(library):
    return {group.name: group for group in library.items
            if isinstance(group, Group) and group.kind.endswith("_template")}


def read_drive(path):
    """Driving cell and the slack of each input, data edge, check and clock
    of a view session, without driver and with it."""
    drive = {"inputs": {}}
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            fields = raw.rstrip("\n").split("\t")
            if fields[0] in ("mode", "corner") and len(fields) == 2:
                drive[fields[0]] = fields[1]
            elif fields[0] == "driver" and len(fields) == 6:
                try:
                    slews = {"rise": float(fields[3]), "fall": float(fields[4])}
                except ValueError:
                    raise ValueError(f"{path}, line {number}: input slew is no number") from None
                drive["driver"] = {"cell": fields[1], "pin": fields[2], "slews": slews, "library": fields[5]}
            elif (fields[0] == "input" and len(fields) == 7 and fields[2] in ("rise", "fall")
                    and fields[3] in ("setup", "hold")):
                try:
                    values = [None if value == "none" else float(value) for value in fields[5:7]]
                except ValueError:
                    raise ValueError(f"{path}, line {number}: slack is no number") from None
                drive["inputs"][tuple(fields[1:5])] = values
            else:
                raise ValueError(f"{path}, line {number}: unread line '{raw.strip()}'")
    for key in ("mode", "corner", "driver"):
        if key not in drive:
            raise ValueError(f"{path}: no {key} line")
    if not drive["inputs"]:
        raise ValueError(f"{path}: no input slack")
    return drive


def liberty_block(text, pattern, what):
    """Text of the group that starts at pattern, up to its closing brace."""
    match = re.search(pattern, text, re.M)
    if not match:
        raise ValueError(f"no {what}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():index + 1]
    raise ValueError(f"{what} does not end")


def liberty_units(text):
    units = {}
    for key in ("time_unit", "capacitive_load_unit"):
        match = re.search(rf"^\s*{key}\s*(?::\s*\"?([^\";]+)\"?|\(\s*([^)]*)\))", text, re.M)
        if not match:
            raise ValueError(f"no {key}")
        units[key] = (match.group(1) or match.group(2)).replace(" ", "").lower()
    return units


def read_driver(driver):
    """Delay and slew tables of the driving cell's arc to its pin, for each
    edge at that pin, with the edge at its input."""
    path = driver["library"]
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    try:
        cell_text = liberty_block(text, rf'^\s*cell\s*\(\s*"?{re.escape(driver["cell"])}"?\s*\)\s*\{{',
                                  f"cell {driver['cell']}")
        names = set(re.findall(r"^\s*(?:cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)",
                               cell_text, re.M)) - {"scalar"}
        template_text = [liberty_block(text, rf"^\s*lu_table_template\s*\(\s*{name}\s*\)\s*\{{",
                                       f"template {name}") for name in sorted(names)]
        units = liberty_units(text)
    except ValueError as error:
        raise ValueError(f"{path}: {error}") from None
    _, library = parse_text("library (driver) {\n" + "\n".join(template_text + [cell_text]) + "\n}\n", path)
    cell = the_cell(library, path)
    pins = [pin for pin in all_pins(cell) if pin.name == driver["pin"]]
    if len(pins) != 1:
        raise ValueError(f"{path}: {driver['cell']} has {len(pins)} pins named {driver['pin']}")
    timings = [timing for timing in pins[0].groups("timing")
               if (timing.attribute("timing_type") or "combinational") == "combinational"]
    if len(timings) != 1:
        raise ValueError(f"{path}: {driver['cell']}/{driver['pin']} has {len(timings)} delay arcs, expected one")
    sense = timings[0].attribute("timing_sense")
    if sense not in ("positive_unate", "negative_unate"):
        raise ValueError(f"{path}: the arc of {driver['cell']}/{driver['pin']} is {sense}")
    tables = {table.kind: table for table in timings[0].items if isinstance(table, Group)}
    arcs = {}
    for edge in ("rise", "fall"):
        if f"cell_{edge}" not in tables or f"{edge}_transition" not in tables:
            raise ValueError(f"{path}: {driver['cell']}/{driver['pin']} has no {edge} delay or slew")
        arcs[edge] = {"delay": tables[f"cell_{edge}"], "slew": tables[f"{edge}_transition"],
                      "input": edge if sense == "positive_unate" else OTHER_EDGE[edge]}
    return arcs, library_templates(library), units


def pin_capacitance(pin, edge, check):
    """Capacitance of a model pin as a timer loads it: the low end of the
    range for hold, the high end for setup."""
    for item in pin.items:
        if isinstance(item, str):
            match = re.match(rf"\s*{edge}_capacitance_range\s*\(\s*([^,\s]+)\s*,\s*([^)\s]+)\s*\)", item)
            if match:
                return float(match.group(1) if check == "hold" else match.group(2))
    for key in (f"{edge}_capacitance", "capacitance"):
        value = pin.attribute(key)
        if value is not None:
            return float(value)
    raise ValueError(f"pin {pin.name} has no capacitance")


def drive_inputs(library, cell, drive, early, late):
    """Move each setup and hold table of the inputs by the difference
    between the slack that a chip computes with the model behind the
    driving cell and the slack with that cell on the port net.

    The chip loads the driver with the pin's lumped capacitance: delay
    (less the delay into no load) times the derate, and the slew into the
    model's table. Both slacks count from the view session's own, without
    driver and at the clock slew of that session, which is zero.
    """
    arcs, driver_templates, driver_units = read_driver(drive["driver"])
    model_units = liberty_units("\n".join(item for item in library.items if isinstance(item, str)))
    if driver_units != model_units:
        raise ValueError(f"units of the driver's library {driver_units} are not the model's {model_units}")
    templates = library_templates(library)
    slews = drive["driver"]["slews"]
    used = set()
    offsets = []
    for pin in all_pins(cell):
        for timing in pin.groups("timing"):
            check = CONSTRAINT_CHECKS.get(timing.attribute("timing_type"))
            if check is None:
                continue
            clock = timing.attribute("related_pin")
            for table in timing.items:
                if not (isinstance(table, Group) and table.kind in CONSTRAINT_EDGES):
                    continue
                edge = CONSTRAINT_EDGES[table.kind]
                key = (pin.name, edge, check, clock)
                bare, driven = drive["inputs"].get(key, (None, None))
                if bare is None or driven is None:
                    raise ValueError(f"the view session gave no {check} slack of {pin.name} {edge} at {clock}"
                                     f" {'with' if bare is not None else 'without'} driver")
                used.add(key)

                arc = arcs[edge]
                load = pin_capacitance(pin, edge, check)
                at_input = {"input_net_transition": slews[arc["input"]]}
                delay = (look_up(arc["delay"], driver_templates, {**at_input, "total_output_net_capacitance": load})
                         - look_up(arc["delay"], driver_templates, {**at_input, "total_output_net_capacitance": 0.0}))
                delay *= early if check == "hold" else late
                slew = look_up(arc["slew"], driver_templates, {**at_input, "total_output_net_capacitance": load})
                slope = (look_up(table, templates, {"related_pin_transition": 0.0,
                                                    "constrained_pin_transition": slew})
                         - look_up(table, templates, {"related_pin_transition": 0.0,
                                                      "constrained_pin_transition": 0.0}))
                model = bare - slope + (delay if check == "hold" else -delay)
                offset = model - driven
                rewrite_values(table, lambda value, offset=offset: value + offset)
                offsets.append((pin.name, edge, check, clock, offset, load, delay, slew))
    unused = sorted(set(drive["inputs"]) - used)
    if unused:
        raise ValueError(f"{len(unused)} input checks of the view session have no arc in the model, "
                         f"first {' '.join(unused[0])}")
    if not offsets:
        raise ValueError("the model has no setup or hold arc on an input")
    return offsets


def main(argv=None):
    parser = argparse.ArgumentParser(description="Correct the arcs of a written timing model.")
    parser.add_argument("--writer", required=True, help="model as written, clocks propagated")
    parser.add_argument("--ideal", required=True, help="model as written, clocks ideal")
    parser.add_argument("--step", required=True, help="derates and clockless inputs of the constraints")
    parser.add_argument("--drive", required=True, help="input slack of the view session without and with driver")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        step = read_step(args.step)
        drive = read_drive(args.drive)
        preamble, library = parse(args.writer)
        _, ideal_library = parse(args.ideal)
        cell = the_cell(library, args.writer)
        ideal_cell = the_cell(ideal_library, args.ideal)
        counts = derate(cell, step["early"], step["late"])
        spliced = splice(library, cell, ideal_library, ideal_cell, step["unclocked"])
        offsets = drive_inputs(library, cell, drive, step["early"], step["late"])
    except (OSError, ValueError) as error:
        print(f"correct_model: {error}", file=sys.stderr)
        return 1
    if not counts["early"] or not counts["late"]:
        print(f"correct_model: {args.writer} has no early or no late delay table", file=sys.stderr)
        return 1

    driver = drive["driver"]["cell"]
    ranges = {}
    for check in ("setup", "hold"):
        moved = [offset[4] for offset in offsets if offset[2] == check]
        ranges[check] = f"{check} {min(moved):+.2f} to {max(moved):+.2f} ps" if moved else f"no {check}"
    note = (f"/* Corrected by scripts/correct_model.py: delay tables of clock-to-output and clock tree "
            f"arcs times {step['early']:g} early ({counts['early']}) and {step['late']:g} late "
            f"({counts['late']}); arcs of {' '.join(step['unclocked']) or 'no input'} "
            f"from ideal clocks ({spliced}); {len(offsets)} setup and hold tables of the inputs moved "
            f"for the driving cell {driver} ({ranges['setup']}, {ranges['hold']}). */")
    with open(args.out, "w") as stream:
        stream.write("\n".join(preamble[:1] + [note] + preamble[1:] + list(library.lines())) + "\n")
    print(f"correct_model: {args.out}: {counts['early']} early and {counts['late']} late tables derated, "
          f"{spliced} arcs from ideal clocks, {len(offsets)} input tables moved for {driver}")
    print(f"{'input':24} {'edge':4} {'check':5} {'clock':8} {'load':>7} {'delay':>7} {'slew':>7} {'moved':>7}")
    for port, edge, check, clock, offset, load, delay, slew in sorted(offsets, key=lambda row: -abs(row[4])):
        print(f"{port:24} {edge:4} {check:5} {clock:8} {load:7.2f} {delay:7.2f} {slew:7.2f} {offset:+7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
