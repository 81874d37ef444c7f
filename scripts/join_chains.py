#!/usr/bin/env python3
# ============================================================================
# join_chains.py : chain record with spare flops joined by metal
# ============================================================================

import argparse
import sys


def read_joins(path):
    joins = {}
    with open(path) as table:
        for line in table:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            spare, previous, following, enable = line.split()
            joins[previous] = (spare, following)
    return joins


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="chain record of the layout before the change")
    parser.add_argument("joins", help="spare flops and the hops they take")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    joins = read_joins(args.joins)
    rows = []
    with open(args.record) as record:
        header = record.readline()
        for line in record:
            rows.append(line.rstrip("\n").split("\t"))

    placed = set()
    chains = {}
    for chain, domain, position, instance in rows:
        chains.setdefault(chain, []).append((domain, instance))

    out = [header.rstrip("\n")]
    for chain in sorted(chains, key=int):
        entries = chains[chain]
        joined = []
        for index, (domain, instance) in enumerate(entries):
            joined.append((domain, instance))
            join = joins.get(plain(instance))
            if join is None:
                continue
            spare, following = join
            if index + 1 >= len(entries) or plain(entries[index + 1][1]) != following:
                sys.exit(f"join_chains: {following} does not follow {instance} in chain {chain}")
            joined.append((domain, spare))
            placed.add(plain(instance))
        for position, (domain, instance) in enumerate(joined):
            out.append(f"{chain}\t{domain}\t{position}\t{instance}")

    missing = set(joins) - placed
    if missing:
        sys.exit(f"join_chains: no hop after {', '.join(sorted(missing))}")
    with open(args.output, "w") as record:
        record.write("\n".join(out) + "\n")
    print(f"join_chains: {len(joins)} spare flops joined")


if __name__ == "__main__":
    main()
