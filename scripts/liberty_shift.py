#!/usr/bin/env python3
"""Copy of a Liberty view with a time added to every table of one timing type, as a bad input for the checks."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--timing-type", default="hold_rising")
    parser.add_argument("--add", type=float, required=True, help="ns added to each value")
    arguments = parser.parse_args()

    kind = None
    in_values = False
    changed = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                kind = None
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                kind = found.group(1)
            if "values(" in line:
                in_values = True
            if in_values and kind == arguments.timing_type:
                line = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                    lambda value: f"{float(value.group()) + arguments.add:.5f}", quoted.group()), line)
                changed += 1
            if in_values and ");" in line:
                in_values = False
            target.write(line)
    if not changed:
        print(f"no table of {arguments.timing_type} in {arguments.source}")
        return 1
    print(f"{arguments.target}: {arguments.add:+g} ns on {changed} lines of {arguments.timing_type} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
