#!/usr/bin/env python3
"""Port figures of a Liberty view against those of the routed block, from port_timing.tcl."""

import argparse
import sys


def read_table(path):
    figures = {}
    with open(path) as table:
        for line in table:
            port, kind, value = line.rstrip("\n").split("\t")
            figures[(port, kind)] = None if value == "none" else float(value)
    return figures


def read_constraints(argument):
    """Case values and hold exceptions of one mode, as NAME=TABLE from port_timing.tcl."""
    mode, _, path = argument.partition("=")
    held, unchecked = {}, set()
    with open(path) as table:
        for line in table:
            port, kind, value = line.rstrip("\n").split("\t")
            if kind == "case" and value in ("0", "1"):
                held[port] = value
            elif kind == "hold" and value == "false":
                unchecked.add(port)
            else:
                raise ValueError(f"{path}: unread line: {line.strip()}")
    return mode, held, unchecked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="table from the Liberty view")
    parser.add_argument("layout", help="table from the routed netlist and its parasitics")
    parser.add_argument("--label", default="", help="corner, for the result line")
    parser.add_argument("--percent", type=float, default=5.0)
    parser.add_argument("--time-floor", type=float, default=0.005, help="ns, where the percentage is smaller")
    parser.add_argument("--capacitance-floor", type=float, default=0.0005, help="pF, where the percentage is smaller")
    parser.add_argument("--listed", type=int, default=10, help="worst differences printed")
    parser.add_argument("--views-mode", metavar="MODE=TABLE", required=True,
                        help="constraints of the mode that the views are written and both sides are timed in")
    parser.add_argument("--mode", metavar="MODE=TABLE", action="append", default=[],
                        help="constraints of each sign-off mode")
    arguments = parser.parse_args()

    label = f"{arguments.label}: " if arguments.label else ""
    try:
        view, layout = read_table(arguments.view), read_table(arguments.layout)
        views_mode = read_constraints(arguments.views_mode)
        modes = [read_constraints(argument) for argument in arguments.mode]
    except (OSError, ValueError) as error:
        print(f"VIEWS FAIL {label}cannot run: {error}")
        return 1
    if not layout:
        print(f"VIEWS FAIL {label}no figures from the layout")
        return 1
    if not modes:
        print(f"VIEWS FAIL {label}no sign-off mode given")
        return 1

    failures = []
    worst = {}
    compared = 0
    absent = {}
    for key in sorted(set(view) | set(layout)):
        port, kind = key
        ours, signed = view.get(key), layout.get(key)
        if ours is None and signed is None:
            absent.setdefault(port, []).append(kind)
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

    # Every figure that neither side has is accounted for by name.
    name, held, unchecked = views_mode
    static = sorted(set.intersection(*(set(mode[1]) for mode in modes)))
    for port in static:
        values = ", ".join(f"{mode[0]} {mode[1][port]}" for mode in modes)
        if port in held:
            state = f"held at {held[port]} in the views' mode ({name}) as well, so neither side has an arc"
        else:
            state = f"free in the views' mode ({name}), so its arcs are compared"
        print(f"  static: {port} is held by case analysis in every mode ({values}); {state}")
    if unchecked:
        print(f"  no hold: {', '.join(sorted(unchecked))}: the constraints check no hold from them")
    arcless, partial = [], {}
    for port, kinds in sorted(absent.items()):
        timing = [kind for kind in kinds if kind != "capacitance"]
        arcs = {key[1] for key in set(view) | set(layout) if key[0] == port and key[1] != "capacitance"}
        if port in unchecked:
            timing = [kind for kind in timing if not kind.startswith("hold")]
        if port in held or not timing:
            continue
        if len(timing) == len(arcs):
            arcless.append(port)
        else:
            partial.setdefault(" ".join(timing), []).append(port)
    if arcless:
        print(f"  no arc: {', '.join(arcless)}: neither side has an arc, as for an input that drives nothing")
    for kinds, ports in sorted(partial.items()):
        print(f"  one edge: {', '.join(ports)}: neither side has {kinds}")
    for share, text in sorted(failures, reverse=True)[:arguments.listed]:
        print(f"  over: {text}")
    for group, (share, text) in sorted(worst.items()):
        print(f"  worst {group}: {text} ({100 * share:.0f}% of the allowance)")

    summary = (f"{label}{compared} figures, allowance {arguments.percent:g}% or {1000 * arguments.time_floor:g} ps "
               f"({1000 * arguments.capacitance_floor:g} fF), {len(static)} static and "
               f"{sum(len(kinds) for kinds in absent.values())} absent from both sides")
    if failures:
        print(f"VIEWS FAIL {summary}, {len(failures)} over")
        return 1
    print(f"VIEWS PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
