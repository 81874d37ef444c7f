#!/usr/bin/env python3
# ============================================================================
# check_clock_gating.py : clock-gating coverage of each clock domain
# ============================================================================

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The RTL puts every register bank with an enable behind a clock gate, and
# synthesis gates the enabled banks that it finds. The synthesized netlist
# has 95.6 % of the clk_pix flops and 63.5 % of the clk_reg flops behind a
# gate. The rest are state, valid and port registers, the reset
# synchronizers, pipeline registers that load every cycle and small banks
# that synthesis leaves ungated. The bars sit just under those figures, so
# losing the gate of three clk_reg bits or of twelve clk_pix bits fails.
MIN_GATED_PCT = {
    "clk_pix": 95.5,
    "clk_reg": 62.0,
}

# ----------------------------------------------------------------------------
# Cell classes of the ASAP7 library
# ----------------------------------------------------------------------------

FLOP_CELL = re.compile(r"^(DFF|SDF)")
LATCH_CELL = re.compile(r"^(DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<symbol>[()\[\]{}.,;:=#])
    | (?P<other>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def name_key(token):
    """Escaped names that are plain identifiers are the same name unescaped."""
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


def display(key):
    return key[1:] if key.startswith("\\") else key


def verilog_name(key):
    return key + " " if key.startswith("\\") else key


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [str((int(text) >> k) & 1) for k in range(31, -1, -1)]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower()
    width = int(size) if size else 32
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        number = int(digits)
        bits = [str((number >> k) & 1) for k in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * step)
            else:
                number = int(digit, 16)
                bits.extend(str((number >> k) & 1) for k in range(step - 1, -1, -1))
        bits = (["0"] * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.directions = {}
        self._alias = {}
        self._loads = None
        self._drivers = None

    # Assignments join nets
    def find(self, bit):
        root = bit
        while root in self._alias:
            root = self._alias[root]
        while bit != root:
            self._alias[bit], bit = root, self._alias[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if self._rank(left) > self._rank(right):
            left, right = right, left
        self._alias[left] = right

    # Constants, then input ports, then output ports name a joined net
    def _rank(self, bit):
        if is_constant(bit):
            return 3
        return {"input": 2, "output": 1}.get(self.port_bits.get(bit), 0)

    def pin_direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise NetlistError(f"no LEF view of cell {master}")
        direction = pins.get(pin)
        if direction is None:
            direction = pins.get(re.sub(r"\[\d+\]$", "", pin))
        if direction is None:
            raise NetlistError(f"cell {master} has no pin {pin} in its LEF view")
        return direction

    def connect(self):
        loads = defaultdict(list)
        drivers = defaultdict(list)
        for instance in self.instances.values():
            for pin, bit in instance.pins.items():
                if bit is None:
                    continue
                net = self.find(bit)
                if self.pin_direction(instance.master, pin) == "OUTPUT":
                    drivers[net].append((instance, pin))
                else:
                    loads[net].append((instance, pin))
        self._loads, self._drivers = loads, drivers

    def loads(self, net):
        if self._loads is None:
            self.connect()
        return self._loads.get(net, [])

    def drivers(self, net):
        if self._drivers is None:
            self.connect()
        return self._drivers.get(net, [])

    def net(self, instance, pin):
        bit = instance.pins.get(pin)
        return None if bit is None else self.find(bit)

    def port_direction(self, bit):
        return self.port_bits.get(bit)


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "attribute"):
                continue
            if kind == "other":
                raise NetlistError(f"{path}:{self.line_of(match.start())}: "
                                   f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{self.line_of(offset)}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, text, _ = self.tokens[self.position]
        if expected is not None and text != expected:
            self.fail(f"expected {expected!r}, found {text!r}")
        self.position += 1
        return text

    def identifier(self):
        kind, text, _ = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {text!r}")
        self.position += 1
        return name_key(text)

    def number(self):
        text = self.take()
        if not text.isdigit():
            self.fail(f"expected a number, found {text!r}")
        return int(text)

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            text = self.take()
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # Expressions become trees, expanded to bits once every net is declared
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                items = self.expression_list("}")
                self.take("}")
                self.take("}")
                return ("repeat", count, items)
            items = self.expression_list("}")
            self.take("}")
            return ("concat", items)
        if self.tokens[self.position][0] == "number":
            return ("const", self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return ("slice", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("name", name)

    def expression_list(self, closing):
        items = [self.expression()]
        while self.peek() == ",":
            self.take(",")
            items.append(self.expression())
        if self.peek() != closing:
            self.fail(f"expected {closing!r}, found {self.peek()!r}")
        return items


def expand(tree, widths):
    kind = tree[0]
    if kind == "name":
        name = tree[1]
        if name in widths and widths[name] is not None:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
        return [name]
    if kind == "bit":
        return [f"{tree[1]}[{tree[2]}]"]
    if kind == "slice":
        _, name, high, low = tree
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)]
    if kind == "const":
        return constant_bits(tree[1])
    if kind == "concat":
        return [bit for item in tree[1] for bit in expand(item, widths)]
    if kind == "repeat":
        inner = [bit for item in tree[2] for bit in expand(item, widths)]
        return inner * tree[1]
    raise NetlistError(f"unknown expression {tree!r}")


DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "wand", "wor"}


def parse_module(parser):
    parser.take("module")
    module = parser.identifier()
    widths = {}
    directions = {}
    order = []
    pending = []
    assigns = []

    if parser.peek() == "#":
        parser.take("#")
        parser.skip_balanced("(", ")")

    # Port list, plain or with declarations
    if parser.peek() == "(":
        parser.take("(")
        direction = None
        span = None
        while parser.peek() != ")":
            if parser.peek() in ("input", "output", "inout"):
                direction = parser.take()
                span = None
                if parser.peek() in ("wire", "reg", "logic"):
                    parser.take()
                if parser.peek() == "[":
                    span = parser.range_()
            name = parser.identifier()
            order.append(name)
            if direction:
                directions[name] = direction
                widths[name] = span
            if parser.peek() != ")":
                parser.take(",")
        parser.take(")")
    parser.take(";")

    while True:
        token = parser.peek()
        if token is None:
            parser.fail(f"module {module} has no endmodule")
        if token == "endmodule":
            parser.take()
            break
        start = parser.tokens[parser.position][2]
        if token in DECLARATIONS:
            kind = parser.take()
            if parser.peek() in ("wire", "reg", "logic"):
                parser.take()
            span = None
            if parser.peek() == "[":
                span = parser.range_()
            while True:
                name = parser.identifier()
                if kind in ("input", "output", "inout"):
                    directions[name] = kind
                    widths[name] = span
                elif name not in widths:
                    widths[name] = span
                if parser.peek() == "=":
                    parser.take("=")
                    assigns.append((("name", name), parser.expression(), start))
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                break
            parser.take(";")
        elif token == "assign":
            parser.take()
            while True:
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                assigns.append((left, right, start))
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                break
            parser.take(";")
        elif parser.tokens[parser.position][0] in ("name", "escaped"):
            master = parser.identifier()
            if parser.peek() == "#":
                parser.take("#")
                parser.skip_balanced("(", ")")
            name = parser.identifier()
            if parser.peek() == "[":
                parser.fail(f"instance array {display(name)} is not supported")
            parser.take("(")
            connections = {}
            while parser.peek() != ")":
                if parser.peek() != ".":
                    parser.fail(f"instance {display(name)} connects by position")
                parser.take(".")
                pin = parser.identifier()
                parser.take("(")
                tree = None if parser.peek() == ")" else parser.expression()
                parser.take(")")
                connections[pin] = tree
                if parser.peek() != ")":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            pending.append((master, name, connections, start))
        else:
            parser.fail(f"cannot read the statement at {token!r}")

    return module, order, directions, widths, pending, assigns


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and len(words) > 1:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR", "")
    if not platform:
        return []
    return sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
                  + glob.glob(os.path.join(platform, "lef", "fakeram_*.lef")))


def read_netlist(path, lefs, top=None):
    if not os.path.isfile(path):
        raise NetlistError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    parser = Parser(path, text)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            parser.fail(f"expected module, found {parser.peek()!r}")
        parsed = parse_module(parser)
        modules[parsed[0]] = parsed
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        used = {master for parsed in modules.values() for master, *_ in parsed[4]}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: {len(tops)} top modules, name one")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    for name in modules:
        if name != top:
            raise NetlistError(f"{path}: module {display(name)} beside the top; "
                               "a flat netlist is expected")

    module, order, directions, widths, pending, assigns = modules[top]
    netlist = Netlist(path, module)
    netlist.directions = read_lef_directions(lefs)
    for name in order:
        if name not in directions:
            raise NetlistError(f"{path}: port {display(name)} has no direction")
        bits = expand(("name", name), widths)
        netlist.ports[name] = (directions[name], bits)
        for bit in bits:
            netlist.port_bits[bit] = directions[name]
    for left, right, start in assigns:
        left_bits, right_bits = expand(left, widths), expand(right, widths)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"{path}:{parser.line_of(start)}: assignment of "
                               f"{len(right_bits)} bits to {len(left_bits)}")
        for left_bit, right_bit in zip(left_bits, right_bits):
            netlist.join(left_bit, right_bit)
    for master, name, connections, start in pending:
        instance = Instance(name, master)
        for pin, tree in connections.items():
            if tree is None:
                instance.pins[pin] = None
                continue
            bits = expand(tree, widths)
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for k, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
        if name in netlist.instances:
            raise NetlistError(f"{path}: instance {display(name)} appears twice")
        netlist.instances[name] = instance
    return netlist


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

class ClockTracer:
    """Follows a clock net back through buffers, inverters and gates to a port."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def trace(self, net):
        path = []
        while True:
            if net in self.memo:
                root, gates, inverted = self.memo[net]
                break
            if is_constant(net):
                raise NetlistError(f"clock net tied to {net}")
            if self.netlist.port_direction(net) == "input":
                root, gates, inverted = net, (), False
                break
            drivers = self.netlist.drivers(net)
            if len(drivers) != 1:
                raise NetlistError(f"clock net {display(net)} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            path.append((net, instance))
            if len(path) > 256:
                raise NetlistError(f"clock net {display(net)} passes a loop")
            if CLOCK_GATE_CELL.match(instance.master) and pin == "GCLK":
                net = self.netlist.net(instance, "CLK")
            elif BUFFER_CELL.match(instance.master) or INVERTER_CELL.match(instance.master):
                net = self.netlist.net(instance, "A")
            else:
                raise NetlistError(f"clock net {display(net)} is driven by {instance.master} "
                                   f"{display(instance.name)}, which is no buffer or clock gate")
            if net is None:
                raise NetlistError(f"{display(instance.name)} on a clock path has an open input")
        for net, instance in reversed(path):
            if CLOCK_GATE_CELL.match(instance.master):
                gates = (instance.name,) + gates
            elif INVERTER_CELL.match(instance.master):
                inverted = not inverted
            self.memo[net] = (root, gates, inverted)
        return root, gates, inverted

    def pin(self, instance, pin):
        net = self.netlist.net(instance, pin)
        if net is None:
            raise NetlistError(f"{display(instance.name)} has no net on {pin}")
        return self.trace(net)


def buffered_from(netlist, net, port, limit=64):
    """True when the net is the port itself or a buffer tree of it, inverter pairs included."""
    inverted = False
    for _ in range(limit):
        if net == port:
            return not inverted
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return False
        instance, _ = drivers[0]
        if INVERTER_CELL.match(instance.master):
            inverted = not inverted
        elif not BUFFER_CELL.match(instance.master):
            return False
        net = netlist.net(instance, "A")
        if net is None:
            return False
    return False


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
    parser = argparse.ArgumentParser(description="Clock-gating coverage per clock domain")
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="cell and macro LEF files for pin directions "
                             "(default: the ASAP7 platform's under PLATFORM_DIR)")
    parser.add_argument("--top", default=None)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--lockup-latches", default="scan_lockup_*",
                        help="instance names of the scan lockup latches, the only latches allowed")
    parser.add_argument("--spares", default=None,
                        help="name pattern of spare flops, which carry no function and are left out")
    parser.add_argument("--used-spares", default=None,
                        help="file of spare cells that a change has put to use, counted as registers")
    parser.add_argument("--ungated", default=None,
                        help="file of registers, by source name, that are kept off clock gates "
                             "and left out of the shares")
    arguments = parser.parse_args()

    used_spares = read_used(arguments.used_spares)
    failures = 0
    lefs = arguments.lef if arguments.lef is not None else default_lefs()
    if not lefs:
        print("FAIL  no LEF files given and PLATFORM_DIR names none")
        print("FAIL")
        return 1
    try:
        netlist = read_netlist(arguments.netlist, lefs, arguments.top)
        netlist.connect()
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1
    print(f"read  {arguments.netlist}: module {display(netlist.module)}, "
          f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")
    print(f"read  {len(lefs)} LEF files, {len(netlist.directions)} cells")

    # Registers held off clock gates by design, one source name a line
    ungated_names = []
    if arguments.ungated:
        try:
            with open(arguments.ungated) as stream:
                ungated_names = [line.strip() for line in stream
                                 if line.strip() and not line.lstrip().startswith("#")]
        except OSError as error:
            print(f"FAIL  {error}")
            print("FAIL")
            return 1
        if not ungated_names:
            print(f"FAIL  {arguments.ungated} names no register")
            print("FAIL")
            return 1
    ungated_found = Counter()
    spares = 0

    def listed_ungated(name):
        for register in ungated_names:
            if name == register or name.startswith((register + "[", register + "$")):
                return register
        return None

    tracer = ClockTracer(netlist)
    flops = Counter()
    gated = Counter()
    inverted = Counter()
    reached = set()
    latches = 0
    lockups = 0
    errors = []
    macro_clocks = Counter()
    gate_names = [name for name, instance in netlist.instances.items()
                  if CLOCK_GATE_CELL.match(instance.master)]

    for instance in netlist.instances.values():
        if LATCH_CELL.match(instance.master):
            if fnmatch.fnmatchcase(display(instance.name), arguments.lockup_latches):
                lockups += 1
            else:
                latches += 1
        is_flop = FLOP_CELL.match(instance.master)
        is_macro = instance.master in netlist.directions and "clk" in netlist.directions[instance.master]
        if not (is_flop or is_macro):
            continue
        try:
            root, gates, flipped = tracer.pin(instance, "CLK" if is_flop else "clk")
        except NetlistError as error:
            errors.append(f"{display(instance.name)}: {error}")
            continue
        reached.update(gates)
        if is_macro:
            macro_clocks[display(root)] += 1
            continue
        domain = display(root)
        if arguments.spares and fnmatch.fnmatchcase(display(instance.name), arguments.spares) \
                and display(instance.name) not in used_spares:
            spares += 1
            continue
        register = listed_ungated(display(instance.name))
        if register is not None:
            ungated_found[register] += 1
            if gates:
                errors.append(f"{display(instance.name)}: listed as ungated, but behind {len(gates)} gates")
            continue
        flops[domain] += 1
        if gates:
            gated[domain] += 1
        if flipped:
            inverted[domain] += 1

    if arguments.spares:
        print(f"spare flops: {spares}, left out of the shares")
    for register in ungated_names:
        if ungated_found[register] == 0:
            print(f"FAIL  {register} is listed as ungated, but no flop has its name")
            failures += 1
        else:
            print(f"ungated by design: {register}, {ungated_found[register]} flops, left out of the shares")

    for error in errors[:10]:
        print(f"FAIL  clock path of {error}")
    if errors:
        print(f"FAIL  {len(errors)} registers with a clock path that cannot be followed")
        failures += 1

    # Gates per domain, by the clock that reaches each gate
    gate_domain = Counter()
    gate_scan = 0
    for name in gate_names:
        instance = netlist.instances[name]
        try:
            root, _, _ = tracer.pin(instance, "CLK")
            gate_domain[display(root)] += 1
        except NetlistError as error:
            print(f"FAIL  clock gate {display(name)}: {error}")
            failures += 1
        enable = netlist.net(instance, "SE")
        if enable is not None and buffered_from(netlist, enable, arguments.scan_enable):
            gate_scan += 1

    total_flops = sum(flops.values())
    if total_flops == 0:
        print("FAIL  no flops found")
        failures += 1
    print()
    print(f"{'domain':<10} {'flops':>7} {'gated':>7} {'share':>8} {'gates':>6} {'bar':>7}   verdict")
    for domain in sorted(flops):
        share = 100.0 * gated[domain] / flops[domain]
        bar = MIN_GATED_PCT.get(domain)
        verdict = "ok" if bar is not None and share >= bar else "FAIL"
        if verdict == "FAIL":
            failures += 1
        limit = f"{bar:>6.1f}%" if bar is not None else f"{'none':>7}"
        print(f"{domain:<10} {flops[domain]:>7} {gated[domain]:>7} {share:>7.1f}% "
              f"{gate_domain[domain]:>6} {limit}   {verdict}")
    for domain in sorted(MIN_GATED_PCT):
        if domain not in flops:
            print(f"FAIL  no flop is clocked from {domain}")
            failures += 1
    if total_flops:
        share = 100.0 * sum(gated.values()) / total_flops
        print(f"{'all':<10} {total_flops:>7} {sum(gated.values()):>7} {share:>7.1f}% {len(gate_names):>6}")
    print()
    print(f"clock gates with test enable on {arguments.scan_enable}: {gate_scan} of {len(gate_names)}")
    print(f"clock gates reaching no flop or macro: {len(gate_names) - len(reached)}")
    for domain in sorted(inverted):
        print(f"flops on the falling edge of {domain}: {inverted[domain]}")
    for domain in sorted(macro_clocks):
        print(f"macro clock pins on {domain}: {macro_clocks[domain]}")
    print(f"scan lockup latches: {lockups}")
    if latches:
        print(f"FAIL  {latches} latches besides the scan lockup latches")
        failures += 1

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)
