#!/usr/bin/env python3
# ============================================================================
# port_parasitics.py : block port nets as nets of a chip top
# ============================================================================

import argparse
import sys


def read_spef(path):
    """Header lines, name map and the nets, each as its lines."""
    header = []
    names = {}
    nets = []
    section = "header"
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.rstrip("\n")
            words = line.split()
            if section == "header":
                if words[:1] == ["*NAME_MAP"]:
                    section = "names"
                elif words[:1] == ["*D_NET"]:
                    section = "nets"
                else:
                    header.append(line)
                    continue
            if section == "names":
                if words and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                    names[words[0]] = words[1]
                    continue
                if words[:1] in (["*NAME_MAP"], []):
                    continue
                section = "ports"
            if section == "ports":
                if words[:1] != ["*D_NET"]:
                    continue
                section = "nets"
            if words[:1] == ["*D_NET"]:
                nets.append([line])
            elif nets:
                nets[-1].append(line)
            elif words:
                raise ValueError(f"{path}, line {number}: '{line}' ahead of the first net")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return header, names, nets


def expand(token, names, prefix, net_name, net_key, ports):
    """Full name of a pin or node, with instances under the prefix."""
    base, colon, rest = token.partition(":")
    if base == net_key:
        return f"{net_name}:{rest}" if colon else net_name
    if token in ports:
        return token
    name = names.get(base, base)
    return f"{prefix}{name}{colon}{rest}"


def port_nets(header, names, nets, prefix):
    out = list(header)
    count = 0
    for lines in nets:
        ports = {line.split()[1] for line in lines if line.startswith("*P ")}
        if not ports:
            continue
        own = set(ports) | {line.split()[1] for line in lines if line.startswith("*I ")}
        head = lines[0].split()
        net_key = head[1]
        net_name = names.get(net_key, net_key)
        section = None

        def name_of(token):
            return expand(token, names, prefix, net_name, net_key, ports)

        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                out.append(f"*D_NET {net_name} {words[2]}")
            elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
                out.append(line)
            elif section == "*CONN" and words[0] == "*P":
                out.append(line)
            elif section == "*CONN" and words[0] == "*I":
                out.append(" ".join([words[0], name_of(words[1])] + words[2:]))
            elif section == "*CAP" and len(words) == 3:
                out.append(f"{words[0]} {name_of(words[1])} {words[2]}")
            elif section == "*CAP" and len(words) == 4:
                # A coupling capacitance goes to ground at this net's node,
                # as the timer counts it without crosstalk
                first_own = words[1] in own or words[1].split(":")[0] == net_key
                node = words[1] if first_own else words[2]
                if not (node in own or node.split(":")[0] == net_key):
                    raise ValueError(f"net {net_name}: coupling '{line.strip()}' has no node of the net")
                out.append(f"{words[0]} {name_of(node)} {words[3]}")
            elif section == "*RES" and len(words) == 4:
                out.append(f"{words[0]} {name_of(words[1])} {name_of(words[2])} {words[3]}")
            else:
                raise ValueError(f"net {net_name}: unread line '{line.strip()}'")
        out.append("")
        count += 1
    return out, count


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a block's port nets as nets of a chip top.")
    parser.add_argument("spef", help="parasitics of the block")
    parser.add_argument("--instance", required=True, help="instance of the block in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        header, names, nets = read_spef(args.spef)
        lines, count = port_nets(header, names, nets, args.instance + "/")
    except (OSError, ValueError) as error:
        print(f"port_parasitics: {error}", file=sys.stderr)
        return 1
    if not count:
        print(f"port_parasitics: {args.spef} has no port net", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"port_parasitics: {count} port nets of {args.spef} under {args.instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
