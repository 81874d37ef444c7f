#!/usr/bin/env python3
# ============================================================================
# port_net_caps.py : total capacitance of each port net
# ============================================================================

import argparse
import fnmatch
import re
import sys


def read_port_nets(path):
    names = {}
    nets = {}
    unit = None
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = {"FF": 1e-3, "PF": 1.0}.get(words[2].upper())
                if scale is None:
                    raise ValueError(f"{path}:{number}: unknown capacitance unit {words[2]}")
                unit = float(words[1]) * scale * 1e3
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and current is None:
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                current = [names.get(words[1], words[1]), float(words[2]), []]
            elif words[0] == "*P" and current is not None:
                current[2].append(names.get(words[1], words[1]))
            elif words[0] == "*END" and current is not None:
                name, total, ports = current
                if ports:
                    nets[name] = (total, ports)
                current = None
    if unit is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    if not nets:
        raise ValueError(f"{path}: no port net")
    return {name: (total * unit, ports) for name, (total, ports) in nets.items()}


def main():
    parser = argparse.ArgumentParser(description="Total capacitance of each port net, largest first")
    parser.add_argument("spef")
    parser.add_argument("--ports", nargs="*", default=["*"], help="port name patterns")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--max-ff", type=float, default=None, help="bound on every matched net, fF")
    arguments = parser.parse_args()
    try:
        nets = read_port_nets(arguments.spef)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1
    chosen = [(total, name) for name, (total, ports) in nets.items()
              if any(fnmatch.fnmatchcase(port, pattern) for port in ports for pattern in arguments.ports)]
    if not chosen:
        print("FAIL  no port net matches")
        print("FAIL")
        return 1
    chosen.sort(reverse=True)
    print(f"{len(chosen)} port nets, largest first (fF)")
    for total, name in chosen[:arguments.count]:
        print(f"{name:<24} {total:8.2f}")
    if arguments.max_ff is not None:
        over = [name for total, name in chosen if total > arguments.max_ff]
        print(f"{len(over)} over {arguments.max_ff:g} fF")
        print("PASS" if not over else "FAIL")
        return 0 if not over else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
