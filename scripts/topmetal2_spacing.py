#!/usr/bin/env python3
"""TopMetal2 shapes of a GDS, and the kit's rule TM2.bR on them."""

import argparse
import sys

import klayout.db as db

# TopMetal2 in the kit's layer map: 134/0 is drawn metal, the other datatypes pins, text and fill.
TOPMETAL2 = 134
DRAWN = 0

# TM2.bR: 5 um between TopMetal2 lines where one of them is wider than 5 um and they run side
# by side for more than 50 um.
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"TOPMETAL2 FAIL: cannot run: no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"TOPMETAL2 FAIL: cannot run: {len(tops)} top cells, name one with --top")
    return tops[0]


def shapes(layout, top, listed):
    """Count of TopMetal2 shapes by datatype, printing the first few of each."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        found = 0
        walk = top.begin_shapes_rec(index)
        while not walk.at_end():
            if found < listed:
                box = walk.shape().bbox().transformed(walk.trans()).to_dtype(layout.dbu)
                print(f"  TopMetal2 {info.layer}/{info.datatype} in {layout.cell(walk.cell_index()).name}: {box}")
            found += 1
            walk.next()
        if found:
            counts[info.datatype] = found
    return counts


def violations(layout, top):
    index = layout.find_layer(TOPMETAL2, DRAWN)
    if index is None:
        return []
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = int(round(WIDE_UM / 2 / layout.dbu))
    run = int(round(RUN_UM / layout.dbu))

    # Opening by half the width leaves the parts that are wider than it. A pair of facing edges
    # counts where one of them runs along such a part for more than the run length.
    wide = (metal.sized(-half).sized(half) & metal).edges()
    pairs = metal.space_check(int(round(SPACE_UM / layout.dbu)), metrics=db.Metrics.Projection,
                              min_projection=run + 1)
    found = []
    for pair in pairs.each():
        if any((db.Edges([edge]) & wide).length() > run for edge in (pair.first, pair.second)):
            found.append(pair.to_dtype(layout.dbu))
    return found


def write_case(path):
    """Two pairs of lines that break the rule, beside three pairs that keep it."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_case")
    metal = top.shapes(layout.layer(TOPMETAL2, DRAWN))
    lines = [
        (0, 0, 100, 10), (0, 13, 100, 23),       # wide, 3 um apart for 100 um: broken
        (0, 100, 100, 110), (0, 116, 100, 126),  # wide, 6 um apart: kept
        (0, 200, 40, 210), (0, 213, 40, 223),    # wide, 3 um apart for 40 um only: kept
        (0, 300, 100, 304), (0, 307, 100, 311),  # 4 um wide, 3 um apart: kept
        (0, 400, 100, 410), (0, 413, 100, 416),  # wide beside narrow, 3 um apart: broken
    ]
    for left, bottom, right, top_edge in lines:
        metal.insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="layout to check, or to write with --write-case")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--empty", action="store_true", help="fail on any TopMetal2 shape")
    parser.add_argument("--listed", type=int, default=10, help="shapes printed for each datatype")
    parser.add_argument("--write-case", action="store_true", help="write the test layout and stop")
    arguments = parser.parse_args()

    if arguments.write_case:
        write_case(arguments.gds)
        print(f"wrote {arguments.gds}")
        return 0

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"TOPMETAL2 FAIL: cannot run: {error}")
        return 1
    top = top_cell(layout, arguments.top)
    counts = shapes(layout, top, arguments.listed)
    found = violations(layout, top)
    for pair in found:
        print(f"  TM2.bR: {pair.distance():.3f} um between {pair.first} and {pair.second}")

    total = sum(counts.values())
    described = ", ".join(f"{count} on {TOPMETAL2}/{datatype}" for datatype, count in sorted(counts.items())) or "none"
    summary = f"{top.name}: TopMetal2 shapes {described}; {len(found)} TM2.bR violations"
    if found or (arguments.empty and total):
        print(f"TOPMETAL2 FAIL {summary}")
        return 1
    print(f"TOPMETAL2 PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
