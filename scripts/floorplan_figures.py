#!/usr/bin/env python3
"""Tile utilization, channels between the tiles and the outline of the top, from DEF."""

import argparse
import re
import sys


def read_lef(paths):
    """Size and class (such as 'CORE' or 'CORE SPACER') of every macro and site, in um."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2 and ";" not in line:
                    name = words[1]
                    masters[name] = {"class": "SITE" if words[0] == "SITE" else "", "size": None}
                elif name and words[:1] == ["CLASS"] and masters[name]["class"] != "SITE":
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return masters


def read_def(path):
    """Die box, rows and placed components of a DEF, in um."""
    design = {"die": None, "rows": [], "components": []}
    scale = None
    statement = ""
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None and words[0] == "COMPONENTS":
                section = "COMPONENTS"
                continue
            if section is None and words[0] in ("NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
                    if found:
                        name, master, x, y, orient = found.groups()
                        design["components"].append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
                    statement = ""
                continue
            if section:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) / scale for v in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                site, count_x, count_y = words[2], int(words[7]), int(words[9])
                design["rows"].append((site, count_x * count_y))
    if scale is None or design["die"] is None:
        raise SystemExit(f"{path}: no units or die area")
    return design


def box(masters, master, x, y, orient):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.failures = []

    def line(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures.append(text)


def utilization(report, masters, path, low, high):
    design = read_def(path)
    missing = sorted({master for _, master, *_ in design["components"] if master not in masters})
    if missing:
        report.line(False, f"tile utilization: no LEF for {', '.join(missing[:3])}")
        return
    core = 0.0
    for site, count in design["rows"]:
        width, height = masters[site]["size"]
        core += count * width * height
    # Fill and decap cells are spacers and take no share; tap, antenna and logic cells do.
    cells = sum(masters[master]["size"][0] * masters[master]["size"][1]
                for _, master, *_ in design["components"]
                if masters[master]["class"].startswith("CORE") and "SPACER" not in masters[master]["class"])
    share = 100 * cells / core if core else 0.0
    report.line(low <= share <= high,
                f"tile utilization: {cells:.0f} um2 of cells in {core:.0f} um2 of rows, {share:.1f}% (band {low:g} to {high:g}%)")


def top_figures(report, masters, path, block, channel_max, ratio, ratio_tolerance):
    design = read_def(path)
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    report.line(abs(width / height - ratio) <= ratio_tolerance * ratio,
                f"outline: {width:.2f} x {height:.2f} um, {width / height:.4f}:1 (target {ratio:g}:1 within {100 * ratio_tolerance:g}%, long side east-west)")

    tiles = sorted((box(masters, master, x, y, orient), name)
                   for name, master, x, y, orient in design["components"] if master == block)
    if len(tiles) < 2:
        report.line(False, f"channels: {len(tiles)} instances of {block} placed")
        return
    rows = {round(b[1], 3) for b, _ in tiles}
    report.line(len(rows) == 1, f"channels: {', '.join(n for _, n in tiles)} in one row")
    for (west, west_name), (east, east_name) in zip(tiles, tiles[1:]):
        channel = east[0] - west[2]
        report.line(0 < channel <= channel_max,
                    f"channel {west_name} to {east_name}: {channel:.2f} um (at most {channel_max:g})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEF files")
    parser.add_argument("--tile-def", help="routed tile")
    parser.add_argument("--band", nargs=2, type=float, default=(55.0, 62.0), metavar=("LOW", "HIGH"),
                        help="utilization band of the tile, in percent")
    parser.add_argument("--top-def", help="top with the tiles placed")
    parser.add_argument("--block", default="wfg_tile", help="master of the tiles in the top")
    parser.add_argument("--channel-max", type=float, default=25.0, help="widest channel between tiles, um")
    parser.add_argument("--ratio", type=float, default=2.5, help="die width over height")
    parser.add_argument("--ratio-tolerance", type=float, default=0.001, help="share of the ratio")
    arguments = parser.parse_args()

    report = Report()
    masters = read_lef(arguments.lef)
    for path in (arguments.tile_def, arguments.top_def):
        if path is None:
            continue
        try:
            open(path).close()
        except OSError as error:
            print(f"FLOORPLAN FIGURES FAIL: cannot run: {error}")
            return 1
    if not arguments.tile_def and not arguments.top_def:
        print("FLOORPLAN FIGURES FAIL: cannot run: no DEF given")
        return 1
    if arguments.tile_def:
        utilization(report, masters, arguments.tile_def, *arguments.band)
    if arguments.top_def:
        top_figures(report, masters, arguments.top_def, arguments.block, arguments.channel_max,
                    arguments.ratio, arguments.ratio_tolerance)
    if report.failures:
        print(f"FLOORPLAN FIGURES FAIL: {len(report.failures)} failures")
        return 1
    print("FLOORPLAN FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
