#!/usr/bin/env python3
"""Port figures of a Liberty view against those of the routed block, from port_timing.tcl."""

import argparse
import sys


def read_table(path):
    figures = {}
    with open(path) as table:
        for line in table:
            port, kind, value = line.split()
            figures[(port, kind)] = None if value == "none" else float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="table from the Liberty view")
    parser.add_argument("layout", help="table from the routed netlist and its parasitics")
    parser.add_argument("--label", default="", help="corner, for the result line")
    parser.add_argument("--percent", type=float, default=5.0)
    parser.add_argument("--time-floor", type=float, default=0.005, help="ns, where the percentage is smaller")
    parser.add_argument("--capacitance-floor", type=float, default=0.0005, help="pF, where the percentage is smaller")
    parser.add_argument("--listed", type=int, default=10, help="worst differences printed")
    arguments = parser.parse_args()

    label = f"{arguments.label}: " if arguments.label else ""
    try:
        view, layout = read_table(arguments.view), read_table(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"VIEWS FAIL {label}cannot run: {error}")
        return 1
    if not layout:
        print(f"VIEWS FAIL {label}no figures from the layout")
        return 1

    failures = []
    worst = {}
    compared = 0
    for key in sorted(set(view) | set(layout)):
        port, kind = key
        ours, signed = view.get(key), layout.get(key)
        if ours is None and signed is None:
            continue
        if ours is None or signed is None:
            failures.append((float("inf"), f"{port} {kind}: view {ours}, layout {signed}"))
            continue
        compared += 1
        floor = arguments.capacitance_floor if kind == "capacitance" else arguments.time_floor
        allowed = max(arguments.percent / 100 * abs(signed), floor)
        difference = ours - signed
        share = abs(difference) / allowed
        unit, scale = ("fF", 1000) if kind == "capacitance" else ("ps", 1000)
        text = f"{port} {kind}: view {ours * scale:.1f} {unit}, layout {signed * scale:.1f} {unit}, {difference * scale:+.1f} {unit}"
        group = kind.rsplit("_", 1)[0] if kind != "capacitance" else kind
        if group not in worst or share > worst[group][0]:
            worst[group] = (share, text)
        if share > 1:
            failures.append((share, text))

    for group, (share, text) in sorted(worst.items()):
        print(f"  worst {group}: {text} ({100 * share:.0f}% of the allowance)")
    for share, text in sorted(failures, reverse=True)[:arguments.listed]:
        print(f"  over: {text}")
    summary = (f"{label}{compared} figures, allowance {arguments.percent:g}% or {1000 * arguments.time_floor:g} ps "
               f"({1000 * arguments.capacitance_floor:g} fF)")
    if failures:
        print(f"VIEWS FAIL {summary}, {len(failures)} over")
        return 1
    print(f"VIEWS PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
