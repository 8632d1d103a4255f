#!/usr/bin/env python3
"""Copy a netlist with the scan data inputs of two flops exchanged, as a bad input for the shift test."""

import argparse
import re
import sys


def scan_data_span(text, instance):
    """Start and end of the expression on the instance's SCD pin."""
    header = re.compile(r"\s\\?" + re.escape(instance) + r"\s*\(")
    match = header.search(text)
    if not match:
        sys.exit(f"error: no instance {instance}")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SCD\s*\(\s*(.*?)\s*\)\s*[,)]", re.S)
    found = pin.search(text, match.end(), end + 1)
    if not found:
        sys.exit(f"error: {instance} has no SCD connection")
    return found.start(1), found.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    spans = sorted([scan_data_span(text, arguments.first), scan_data_span(text, arguments.second)])
    (first_start, first_end), (second_start, second_end) = spans
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"scan data of {arguments.first} and {arguments.second} exchanged ({first_net.strip()}, {second_net.strip()})")


if __name__ == "__main__":
    main()
