#!/usr/bin/env python3
"""Feed points of the IR-drop analysis, as power.sources of a sign-off configuration."""

import argparse
import sys

NETS = ("VDD", "VSS")

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side
# for more than 50 um. The assumed straps run across the whole die, so the run is always long.
TOPMETAL2_WIDE_UM = 5.0
TOPMETAL2_SPACE_UM = 5.0


def fail(message):
    raise SystemExit(f"feed_points: {message}")


def read_def(path):
    """Units, die box, placed components and the supply nets' wires of a DEF, in um."""
    design = {"die": None, "components": {}, "wires": {net: [] for net in NETS}}
    units = 1000.0
    section = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(float(words[i]) / units for i in (2, 3, 6, 7))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
                at = words.index("(")
                design["components"][words[1]] = {
                    "master": words[2],
                    "origin": (float(words[at + 1]) / units, float(words[at + 2]) / units),
                    "orient": words[at + 4],
                }
            elif section == "SPECIALNETS" and words[0] == "-":
                net = words[1]
            elif section == "SPECIALNETS" and net in NETS and words[0] in ("+", "NEW"):
                wire = read_wire(words[1:] if words[0] == "NEW" else words[2:], units)
                if wire:
                    design["wires"][net].append(wire)
    if design["die"] is None:
        fail(f"{path} has no DIEAREA")
    return design


def read_wire(words, units):
    """Layer and box of a two-point wire segment; None for a via or anything else."""
    points = []
    for index, word in enumerate(words):
        if word == "(":
            points.append(words[index + 1:index + 3])
    if len(points) != 2:
        return None
    layer, half = words[0], float(words[1]) / units / 2
    (x1, y1), (x2, y2) = points
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
    if x1 == x2:
        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    elif y1 == y2:
        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    else:
        return None
    return layer, box


def read_lef_pins(path, macro):
    """Supply pin shapes of a LEF macro, by net: (layer, box) in the macro's frame, in um."""
    pins = {net: [] for net in NETS}
    size = None
    inside = pin = layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words == ["END", macro]:
                break
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["PIN"]:
                pin = words[1] if words[1] in NETS else None
            elif inside and pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and pin and words[:1] == ["RECT"]:
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
    if size is None:
        fail(f"{path} has no macro {macro}")
    return size, pins


def overlap(first, second):
    x1, y1 = max(first[0], second[0]), max(first[1], second[1])
    x2, y2 = min(first[2], second[2]), min(first[3], second[3])
    if x1 < x2 and y1 < y2:
        return (x1, y1, x2, y2)
    return None


def centre(box):
    return (round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3))


def placed(box, origin, orient, size):
    """A box of a macro's frame in the parent's frame."""
    x1, y1, x2, y2 = box
    width, height = size
    flips = {
        "N": (x1, y1, x2, y2),
        "FN": (width - x2, y1, width - x1, y2),
        "S": (width - x2, height - y2, width - x1, height - y1),
        "FS": (x1, height - y2, x2, height - y1),
    }
    if orient not in flips:
        fail(f"orientation {orient} is not handled")
    x1, y1, x2, y2 = flips[orient]
    return (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])


def unplaced(point, origin, orient, size):
    """A point of the parent's frame in a macro's frame."""
    x, y = point[0] - origin[0], point[1] - origin[1]
    width, height = size
    x = width - x if orient in ("FN", "S") else x
    y = height - y if orient in ("FS", "S") else y
    return (round(x, 3), round(y, 3))


def top_sources(design, layer, pitch, width, offset, order):
    """Crossings of horizontal TopMetal2 straps over the top's supply wires on LAYER."""
    if width > TOPMETAL2_WIDE_UM and pitch / len(order) - width < TOPMETAL2_SPACE_UM:
        fail(f"TopMetal2 straps {width} um wide at {pitch} um break TM2.bR "
             f"({pitch / len(order) - width:.2f} um apart, {TOPMETAL2_SPACE_UM} needed)")
    die = design["die"]
    sources = {}
    notes = []
    for index, net in enumerate(order):
        straps = []
        y = offset + index * pitch / len(order)
        while y + width / 2 <= die[3]:
            straps.append((die[0], y - width / 2, die[2], y + width / 2))
            y += pitch
        wires = [box for wire_layer, box in design["wires"][net] if wire_layer == layer]
        points = {centre(cross) for strap in straps for wire in wires if (cross := overlap(strap, wire))}
        sources[net] = sorted(points, key=lambda point: (point[1], point[0]))
        notes.append(f"{net}: {len(straps)} TopMetal2 straps over {len(wires)} {layer} wires")
    return sources, notes


def tile_sources(design, top_layer, lef, macro, layer):
    """Crossings of the top's supply wires on TOP_LAYER over a block's pins on LAYER, at the
    instance with the fewest, in the block's own frame."""
    size, pins = read_lef_pins(lef, macro)
    counts = []
    for name, component in sorted(design["components"].items()):
        if component["master"] != macro:
            continue
        sources = {}
        for net in NETS:
            wires = [box for wire_layer, box in design["wires"][net] if wire_layer == top_layer]
            points = set()
            for pin_layer, pin in pins[net]:
                if pin_layer != layer:
                    continue
                pin = placed(pin, component["origin"], component["orient"], size)
                for wire in wires:
                    cross = overlap(pin, wire)
                    if cross:
                        points.add(unplaced(centre(cross), component["origin"], component["orient"], size))
            sources[net] = sorted(points, key=lambda point: (point[1], point[0]))
        counts.append((sum(len(points) for points in sources.values()), name, sources))
    if not counts:
        fail(f"no instance of {macro} in the DEF")
    notes = [f"{name}: " + ", ".join(f"{len(sources[net])} {net}" for net in NETS) for _, name, sources in counts]
    _, name, sources = min(counts, key=lambda count: count[0])
    notes.append(f"fed as {name}, the instance with the fewest crossings")
    return sources, notes


def write_toml(path, layer, sources, header):
    with open(path, "w") as toml:
        toml.write("# Generated by scripts/feed_points.py (make power-sources); do not edit.\n")
        for line in header:
            toml.write(f"# {line}\n")
        toml.write("\n[power]\n")
        for net in NETS:
            toml.write(f"sources.{net} = [\n")
            for x, y in sources[net]:
                toml.write(f'    ["{layer}", {x}, {y}],\n')
            toml.write("]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("top", "tile"))
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", default="TopMetal1", help="the top's supply pin layer")
    parser.add_argument("--pitch", type=float, help="TopMetal2 pitch of each net, um")
    parser.add_argument("--width", type=float, help="TopMetal2 strap width, um")
    parser.add_argument("--offset", type=float, help="centre of the lowest TopMetal2 strap above the die's edge, um")
    parser.add_argument("--order", nargs="+", default=["VSS", "VDD"], help="nets of the TopMetal2 straps, bottom up")
    parser.add_argument("--lef", help="the block's LEF abstract")
    parser.add_argument("--macro", default="wfg_tile")
    parser.add_argument("--pin-layer", default="Metal5", help="the block's supply pin layer")
    args = parser.parse_args()

    design = read_def(args.def_path)
    if args.level == "top":
        if None in (args.pitch, args.width, args.offset):
            fail("the top needs --pitch, --width and --offset")
        sources, notes = top_sources(design, args.layer, args.pitch, args.width, args.offset, args.order)
        layer = args.layer
        header = [f"TopMetal2 straps {args.width:g} um wide, each net every {args.pitch:g} um, "
                  f"the lowest ({args.order[0]}) {args.offset:g} um above the die's edge"]
    else:
        if not args.lef:
            fail("the tile needs --lef")
        sources, notes = tile_sources(design, args.layer, args.lef, args.macro, args.pin_layer)
        layer = args.pin_layer
        header = [f"{args.layer} straps of the top over the {args.pin_layer} pins of {args.macro}"]

    for net in NETS:
        if not sources[net]:
            fail(f"{net} has no feed point")
    header += notes + [", ".join(f"{len(sources[net])} {net} sources" for net in NETS)]
    write_toml(args.output, layer, sources, header)
    print("\n".join(header))


if __name__ == "__main__":
    sys.exit(main())
