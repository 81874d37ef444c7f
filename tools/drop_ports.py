#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : netlist copy with output ports made wires
# ============================================================================
"""Copies a flat Verilog netlist and turns the named output ports of its top
module into plain wires, so that an equivalence check can leave them out."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found")

    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"module {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    body = text[header.end():]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if not count:
            raise SystemExit(f"port {port} is not declared as an output of {top}")
    return text[:header.end()] + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.copy, "w") as copy:
        copy.write(drop_ports(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
