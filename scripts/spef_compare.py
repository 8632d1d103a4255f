#!/usr/bin/env python3
"""Total capacitance of each net in two SPEF files of one layout, and the nets that differ most."""

import argparse
import re
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0}


def totals(path):
    """{net: total capacitance in fF}."""
    nets, names, scale = {}, {}, None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                continue
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                nets[names.get(net, net)] = float(total)
    if scale is None or not nets:
        sys.exit(f"{path}: no C_UNIT or no D_NET")
    return {net: value * scale for net, value in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    before, after = totals(args.before), totals(args.after)
    if set(before) != set(after):
        sys.exit(f"the files hold different nets ({len(set(before) ^ set(after))} differ)")
    total_before, total_after = sum(before.values()), sum(after.values())
    print(f"nets {len(before)}, total capacitance {total_before:.1f} fF before, {total_after:.1f} fF after "
          f"({100 * (total_after / total_before - 1):+.2f}%)")
    changed = sorted(before, key=lambda net: after[net] - before[net], reverse=True)
    print(f"nets that gained capacitance: {sum(after[net] > before[net] * 1.0001 for net in before)}")
    for net in changed[:args.worst]:
        print(f"  {net:50s} {before[net]:9.2f} -> {after[net]:9.2f} fF ({after[net] - before[net]:+.2f} fF, "
              f"{100 * (after[net] / before[net] - 1) if before[net] else 0:+.1f}%)")
    relative = sorted((net for net in before if before[net] > 1), key=lambda net: after[net] / before[net], reverse=True)
    print("largest relative gains (nets over 1 fF):")
    for net in relative[:args.worst]:
        print(f"  {net:50s} {before[net]:9.2f} -> {after[net]:9.2f} fF ({100 * (after[net] / before[net] - 1):+.1f}%)")


if __name__ == "__main__":
    main()
