#!/usr/bin/env python3
"""Copy of a structural netlist whose top module lacks the given ports (kept as wires)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top} with a port list")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = set(args.port) - set(ports)
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(sorted(missing))}")
    kept = [name for name in ports if name not in args.port]
    start, end = header.span(1)
    body = text[header.end():]
    module_end = body.find("endmodule")

    # declarations of the dropped ports become wires
    declarations = body[:module_end]
    for port in args.port:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        declarations, count = re.subn(pattern, r"\1wire\2" + port + ";", declarations, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared once as an output")

    with open(args.output, "w") as out:
        out.write(text[:start] + ",\n    ".join(kept) + text[end:header.end()] + declarations + body[module_end:])


if __name__ == "__main__":
    main()
