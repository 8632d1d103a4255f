#!/usr/bin/env python3
"""Sort the endpoints that failing_paths.tcl wrote by design unit and cause."""

import argparse
import collections
import json
import re
import sys

TILE_UNITS = {
    "u_phase": "tile phase sum",
    "u_cordic": "tile CORDIC",
    "u_cmul": "tile complex multiply",
    "u_round": "tile rounding",
}
TOP_UNITS = [
    ("u_sequencer", "sequencer"),
    ("u_nco", "carrier NCOs"),
    ("u_envelope", "envelope ramp"),
    ("u_feeder", "feeder"),
    ("u_learner", "learner"),
    ("u_sync", "sync bus"),
    ("u_rst_", "reset synchronizers"),
]
RESET_PINS = {"RESET_B", "SET_B"}
GATE_PINS = {"GATE", "SCE"}


def load(path):
    text = open(path).read()
    start = text.find("{")
    if start < 0:
        raise SystemExit("path_classes: %s holds no report" % path)
    return json.loads(text[start:])["checks"]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit(pin):
    """The design unit that holds a pin, or the port."""
    if "/" not in pin:
        return "ports"
    name = instance(pin)
    tile = re.match(r"u_tile\d[./]", name)
    inside = name[tile.end():] if tile else name
    for prefix, label in TILE_UNITS.items():
        if inside.startswith(prefix + "."):
            return label
    if tile:
        return "tile control"
    if re.match(r"u_\w+_ram\d?\.u_macro$", name):
        return "SRAM pins"
    if name.startswith("u_apb.u_regs."):
        return "register bank"
    if name.startswith("u_apb."):
        return "APB bridge"
    for prefix, label in TOP_UNITS:
        if name.startswith(prefix):
            return label
    return "top control"


def classify(check):
    start, end = check["startpoint"], check["endpoint"]
    end_pin = end.rsplit("/", 1)[-1]
    if check["type"] != "check":
        return "crossing bounds"
    if end_pin in RESET_PINS:
        return "recovery and removal"
    if end_pin in GATE_PINS and check["source_path"][-1]["cell"].startswith("sg13g2_slgcp"):
        return "clock gates"
    end_unit, start_unit = unit(end), unit(start)
    if end_unit == "ports" or start_unit == "ports":
        return "ports"
    if end_unit == "SRAM pins":
        return "SRAM pins"
    if start_unit == "SRAM pins":
        return "SRAM outputs to " + end_unit
    start_tile, end_tile = start.startswith("u_tile"), end.startswith("u_tile")
    if start_tile != end_tile:
        return "tile pins"
    if end_unit == "register bank" and "rdata" in end:
        return "register read-back"
    return end_unit


def figures(check):
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    cells = {point["instance"] for point in check["source_path"] if point.get("instance")}
    return {
        "slack": check["slack"] * 1e9,
        "skew": (capture - launch) * 1e9,
        "data": (check["data_arrival_time"] - launch) * 1e9,
        "depth": len(cells) - 1,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON from failing_paths.tcl (PREFIX.max.json or .min.json)")
    parser.add_argument("--limit", type=float, default=0.0, help="slack in ns below which an endpoint fails")
    args = parser.parse_args()

    checks = load(args.report)
    groups = collections.defaultdict(list)
    for check in checks:
        groups[classify(check)].append((figures(check), check))
    if not groups:
        print("path_classes: no endpoint below the report's threshold")
        return 0

    print("%-28s %6s %6s %8s %8s %6s %6s  %s" % ("class", "fail", "near", "worst", "data", "skew", "depth", "worst path"))
    for name, items in sorted(groups.items(), key=lambda item: min(f["slack"] for f, _ in item[1])):
        items.sort(key=lambda item: item[0]["slack"])
        worst, check = items[0]
        failing = sum(1 for f, _ in items if f["slack"] < args.limit)
        print("%-28s %6d %6d %8.3f %8.3f %6.3f %6d  %s -> %s" % (
            name, failing, len(items) - failing, worst["slack"], worst["data"], worst["skew"], worst["depth"],
            check["startpoint"], check["endpoint"]))
    total = sum(1 for items in groups.values() for f, _ in items if f["slack"] < args.limit)
    print("path_classes: %d endpoints below %.3f ns, %d listed" % (total, args.limit, len(checks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
