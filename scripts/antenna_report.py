#!/usr/bin/env python3
"""Markers of the stricter antenna deck, against the kit's ratios and the allowance over them."""

import argparse
import re
import sys
from xml.etree import ElementTree

import klayout.db as db

# GDS layers of the test layout
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def write_case(path, cells):
    """An inverter whose input runs 600 um on Metal1 to a driver that only Metal2 joins, and one
    whose input runs 253 um to no driver, a ratio of about 210 that may stand."""
    layout = db.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(-603.0, 0)))

    # The wire leaves the input pin (0.31 to 0.625 um) westward between the supply rails, and
    # ends 1.2 um short of the driver, whose output pin stands at 0.855 to 1.085 um in it.
    metal1 = top.shapes(layout.layer(*METAL1))
    via1 = top.shapes(layout.layer(*VIA1))
    metal2 = top.shapes(layout.layer(*METAL2))
    metal1.insert(db.DBox(-600.3, 1.6, 0.5, 1.8))
    via1.insert(db.DBox(-600.2, 1.605, -600.01, 1.795))
    via1.insert(db.DBox(-602.125, 1.605, -601.935, 1.795))
    metal2.insert(db.DBox(-602.2, 1.6, -599.9, 1.8))

    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 10.0)))
    metal1.insert(db.DBox(-253.0, 11.6, 0.5, 11.8))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(path)


# report database

# The ratio that a category judges is the cumulative value that the deck adds up to its layer.
RATIO_OF = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
            "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAYERS = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"), ("Metal4", "m4_ratio"),
          ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio")]


class Marker:
    """One gate of the layout, with the worst ratio of each rule that it breaks."""

    def __init__(self, polygon, values):
        self.polygon = polygon
        self.values = values
        self.rules = {}
        self.place = "-"
        self.net = "-"
        self.kind = "not located"

    def add(self, category, limit, values):
        rule = category.split("_", 1)[0]
        ratio = values.get(RATIO_OF.get(category.split("_", 1)[-1], ""))
        kept = self.rules.get(rule)
        if kept is None or (ratio is not None and (kept[2] is None or ratio > kept[2])):
            self.rules[rule] = (category, limit, ratio)

    def layers(self):
        """Layers whose area counted, in the order the deck joins them."""
        return [name for name, key in LAYERS if self.values.get(key, 0.0) > 0.0]

    def profile(self):
        """Values that every gate of one net shares."""
        return tuple(round(self.values.get(key, 0.0), 3) for _, key in LAYERS)

    def worst(self):
        ratios = [ratio for _, _, ratio in self.rules.values() if ratio is not None]
        return max(ratios) if ratios else float("inf")


def read_report(path):
    root = ElementTree.parse(path).getroot()
    top = root.findtext("top-cell")
    limits = {}
    for category in root.iter("category"):
        found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        limits[category.findtext("name")] = float(found.group(1)) if found else None
    if "Ant.b_Metal1" not in limits:
        raise ValueError("it holds no antenna rules")

    # A marker in a child cell stands once for each of that cell's references in the top.
    placements = {top: [db.DCplxTrans()]}
    for cell in root.find("cells"):
        name = cell.findtext("name")
        if name != top:
            placements[name] = [db.DCplxTrans.from_s(reference.findtext("trans"))
                                for reference in cell.iter("ref") if reference.findtext("parent") == top]

    markers = {}
    items = 0
    for item in root.find("items"):
        items += 1
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        polygon = None
        values = {}
        for value in item.find("values"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon: "):
                polygon = db.DPolygon.from_s(text[len("polygon: "):])
        if polygon is None or not placements.get(cell):
            raise ValueError(f"an item of {category} in cell {cell} has no placed polygon")
        for trans in placements[cell]:
            placed = polygon.transformed(trans)
            marker = markers.setdefault(str(placed), Marker(placed, values))
            marker.add(category, limits.get(category), values)
    return top, items, list(markers.values())


# placement and nets

def lef_macros(paths):
    """Size and pin directions of each macro."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "inputs": set(), "outputs": set()}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["inputs" if words[1] == "INPUT" else "outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
    return macros


class Design:
    """Components, nets and routed layers of a DEF."""

    def __init__(self, path, macros):
        self.macros = macros
        self.components = {}
        self.net_of = {}
        self.layers_of = {}
        self.ports = {}
        units = 1000.0
        section = None
        with open(path) as stream:
            text = stream.read()
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            # A section's END carries no semicolon, so it opens the statement after it.
            while words[:1] == ["END"]:
                section = None
                words = words[2:]
            if words[:1] == ["UNITS"]:
                units = float(words[-1])
            if words[:1] and words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
                words = words[2:]
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                if "(" in words:
                    at = words.index("(")
                    x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                    self.components[name] = (master, x, y, words[at + 4])
            elif section == "NETS":
                net = words[1]
                self.layers_of[net] = set()
                for position, word in enumerate(words):
                    if word == "(" and position + 2 < len(words) and words[position + 2] != ")":
                        instance, pin = words[position + 1], words[position + 2]
                        if instance == "PIN":
                            self.ports[net] = pin
                        elif not instance.isdigit() and instance != "*":
                            self.net_of[(instance, pin)] = net
                    if word in ("ROUTED", "NEW") and position + 1 < len(words):
                        self.layers_of[net].add(words[position + 1])
        self.grid = {}
        for name, (master, x, y, orient) in self.components.items():
            width, height = self.extent(master, orient)
            for column in range(int(x // 20), int((x + width) // 20) + 1):
                for row in range(int(y // 20), int((y + height) // 20) + 1):
                    self.grid.setdefault((column, row), []).append(name)

    def extent(self, master, orient):
        width, height = self.macros.get(master, {"size": (0.0, 0.0)})["size"]
        return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)

    def at(self, point):
        """Component whose outline holds the point, and the point in its own frame."""
        for name in self.grid.get((int(point.x // 20), int(point.y // 20)), []):
            master, x, y, orient = self.components[name]
            width, height = self.extent(master, orient)
            if x < point.x < x + width and y < point.y < y + height:
                local_x, local_y = point.x - x, point.y - y
                if orient in ("FN", "S"):
                    local_x = width - local_x
                if orient in ("FS", "S"):
                    local_y = height - local_y
                return name, master, db.DPoint(local_x, local_y)
        return None, None, None

    def inputs(self, instance, master):
        pins = self.macros.get(master, {"inputs": set()})["inputs"]
        return [(pin, self.net_of[(instance, pin)]) for pin in sorted(pins) if (instance, pin) in self.net_of]


def choose(candidates, marker, design, prefer_ports=False):
    """The input whose net is routed on every layer that counted in the marker's ratio."""
    counted = set(marker.layers()) - {"Metal1"}
    if prefer_ports:
        ports = [candidate for candidate in candidates if candidate[1] in design.ports]
        if ports:
            candidates = ports
    fitting = [candidate for candidate in candidates if counted <= design.layers_of.get(candidate[1], set())]
    return fitting if len(fitting) == 1 else (fitting or candidates)


def locate(marker, top, blocks):
    """Instance, pin and net of the top at which the marker's gate stands."""
    name, master, local = top.at(marker.polygon.bbox().center())
    if name is None:
        marker.place, marker.net, marker.kind = "outside every instance", "?", "unknown"
        return
    if master in blocks:
        block = blocks[master]
        inner, inner_master, _ = block.at(local)
        if inner is None:
            marker.place, marker.net, marker.kind = f"{name} (no cell there)", "?", "inside a block"
            return
        found = choose(block.inputs(inner, inner_master), marker, block, prefer_ports=True)
        ports = [block.ports[net] for _, net in found if net in block.ports]
        if ports:
            marker.place = f"{name}/{'|'.join(ports)} ({inner} {inner_master})"
            marker.net = "|".join(top.net_of.get((name, port), "?") for port in ports)
            marker.kind = "top net into a block input"
        else:
            marker.place = f"{name}: {inner} {inner_master} {'|'.join(pin for pin, _ in found)}"
            marker.net = f"{name}: " + "|".join(net for _, net in found)
            marker.kind = "net inside a block"
        return
    found = choose(top.inputs(name, master), marker, top)
    marker.place = f"{name} {master} {'|'.join(pin for pin, _ in found)}"
    marker.net = "|".join(net for _, net in found)
    marker.kind = "SRAM input" if master.startswith("RM_IHPSG13") else "top cell input"


# verdict

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", help="report database of the stricter deck (.lyrdb)")
    parser.add_argument("--limit", type=float, default=200.0, help="the kit's ratio that may be exceeded")
    parser.add_argument("--allowed", type=float, default=220.0, help="the highest ratio that may stand")
    parser.add_argument("--def", dest="design", help="routed DEF of the top, to name the nets")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"),
                        help="routed DEF of a hardened block")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of every master placed")
    parser.add_argument("--table", help="tab-separated list of the markers")
    parser.add_argument("--listed", type=int, default=30, help="markers printed")
    parser.add_argument("--write-case", metavar="GDS", help="write the test layout and stop")
    parser.add_argument("--cells", help="the kit's cell GDS, for --write-case")
    arguments = parser.parse_args()

    if arguments.write_case:
        write_case(arguments.write_case, arguments.cells)
        print(f"wrote {arguments.write_case}")
        return 0
    if not arguments.report:
        parser.error("a report database is needed")

    try:
        top_name, items, markers = read_report(arguments.report)
    except (OSError, ElementTree.ParseError, ValueError, AttributeError, TypeError) as error:
        print(f"ANTENNA FAIL: cannot read {arguments.report}: {error}")
        return 1

    if arguments.design and markers:
        try:
            macros = lef_macros(arguments.lef)
            top = Design(arguments.design, macros)
            blocks = {master: Design(path, macros) for master, path in arguments.block}
        except OSError as error:
            print(f"ANTENNA FAIL: cannot run: {error}")
            return 1
        for marker in markers:
            locate(marker, top, blocks)

    # A ratio up to the allowance stands only against the kit's ratio of 200. Every other
    # rule, and every marker without a ratio, fails.
    failed = []
    standing = []
    for marker in markers:
        broken = [rule for rule, (_, limit, ratio) in marker.rules.items()
                  if not (limit == arguments.limit and ratio is not None and ratio <= arguments.allowed)]
        (failed if broken else standing).append(marker)

    markers.sort(key=lambda marker: -marker.worst())
    nets = {}
    for marker in markers:
        nets.setdefault((marker.net, marker.profile()), []).append(marker)

    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write("ratio\tverdict\trules\tx\ty\tplace\tnet\tkind\tlayers\n")
            for marker in markers:
                center = marker.polygon.bbox().center()
                rules = " ".join(f"{category}={ratio if ratio is None else round(ratio, 1)}"
                                 for category, _, ratio in marker.rules.values())
                verdict = "fails" if marker in failed else "stands"
                stream.write(f"{marker.worst():.1f}\t{verdict}\t{rules}\t{center.x:.3f}\t{center.y:.3f}\t{marker.place}\t"
                             f"{marker.net}\t{marker.kind}\t{' '.join(marker.layers())}\n")

    print(f"{top_name}: {items} report items, {len(markers)} gates over a kit ratio on {len(nets)} nets")
    print(f"  {'ratio':>8}  {'gates':>5}  {'verdict':<7}  {'kind':<28} net (place)")
    for (net, _), group in list(nets.items())[:arguments.listed]:
        first = group[0]
        verdict = "fails" if first in failed else "stands"
        print(f"  {first.worst():8.1f}  {len(group):5d}  {verdict:<7}  {first.kind:<28} {net} ({first.place})")
    if len(nets) > arguments.listed:
        print(f"  ... {len(nets) - arguments.listed} more nets" + (f" in {arguments.table}" if arguments.table else ""))

    kinds = {}
    for marker in failed:
        kinds[marker.kind] = kinds.get(marker.kind, 0) + 1
    summary = (f"{top_name}: {len(failed)} gates over what may stand, {len(standing)} between "
               f"{arguments.limit:g} and {arguments.allowed:g}")
    if kinds:
        summary += " (" + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")"
    print(f"ANTENNA {'FAIL' if failed else 'PASS'} {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
