#!/usr/bin/env python3
"""Extraction rules of one RC corner, from the kit's nominal rules."""
import argparse
import re
import sys

NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*{NUMBER}(\s+{NUMBER}){{3}}\s*$")


def scale(lines, factor):
    """Capacitance columns of every table but the resistance tables, times the factor."""
    out = []
    resistance = False
    scaled = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            resistance = "RESOVER" in words
        elif ROW.match(line):
            if not resistance:
                distance, coupling, fringe, ohms = words
                line = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {ohms}\n"
                scaled += 1
        elif words and words[0][0].isdigit():
            sys.exit(f"rcx_corner_rules: line {number} does not parse: {line.strip()}")
        out.append(line)
    if not scaled:
        sys.exit("rcx_corner_rules: no capacitance table")
    return out, scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rules", help="nominal rules")
    parser.add_argument("factor", type=float, help="capacitance factor of the corner")
    parser.add_argument("out")
    arguments = parser.parse_args()
    with open(arguments.rules) as source:
        lines, scaled = scale(source.readlines(), arguments.factor)
    with open(arguments.out, "w") as target:
        target.writelines(lines)
    print(f"rcx_corner_rules: {scaled} rows times {arguments.factor}")


if __name__ == "__main__":
    main()
