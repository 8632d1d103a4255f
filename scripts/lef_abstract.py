#!/usr/bin/env python3
"""Holds a level's LEF abstract, and the GDS and Liberty views handed off with it, to the floorplan."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_settings  # noqa: E402

TOLERANCE = 0.0005


class Macro:
    """One MACRO of a LEF file: size, pins with their ports, and obstructions, in microns."""

    def __init__(self, path, name):
        self.name = name
        self.size = None
        self.block = False
        self.pins = {}
        self.obstructions = []
        self.antenna_layers = {}
        inside = False
        pin = None
        shapes = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if words[:2] == ["END", name]:
                break
            if words[0] == "CLASS":
                self.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                self.pins[words[1]] = pin
                shapes = pin["shapes"]
            elif words[0] == "OBS":
                pin = None
                shapes = []
                self.obstructions = shapes
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0].startswith("ANTENNA") and "LAYER" in words:
                found = words[words.index("LAYER") + 1]
                self.antenna_layers[found] = self.antenna_layers.get(found, 0) + 1
            elif words[0] == "RECT" and shapes is not None:
                values = [float(value) for value in words[-4:]]
                shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3])))
            elif words[0] in ("POLYGON", "VIA") and shapes is not None:
                shapes.append((layer if words[0] == "POLYGON" else words[-1], None, None, None, None))
        if self.size is None:
            raise SystemExit(f"HANDOFF VIEWS FAIL: cannot run: no macro {name} with a SIZE in {path}")


def expand(patterns, names):
    """Pin names that the settings' patterns give, where a bus name stands for its bits."""
    found = []
    for pattern in patterns:
        found += [name for name in names
                  if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name, pattern + "[[]*")]
    return found


def pin_edges(settings, names):
    """The edge and layer that the floorplan gives each signal pin."""
    plan = {
        "north": settings["clock_pin"] + settings["north_west_pins"] + settings["north_east_pins"],
        "south": settings["south_pins"],
        "west": settings["west_pins"],
        "east": settings["east_pins"],
    }
    layers = {"north": settings["edge_pin_layer"][0], "south": settings["edge_pin_layer"][0],
              "west": settings["side_pin_layer"][0], "east": settings["side_pin_layer"][0]}
    edges = {}
    for edge, patterns in plan.items():
        for name in expand(patterns, names):
            edges.setdefault(name, []).append(edge)
    return edges, layers


def touches(shape, edge, width, height):
    _, x1, y1, x2, y2 = shape
    return {"north": abs(y2 - height) < TOLERANCE, "south": abs(y1) < TOLERANCE,
            "west": abs(x1) < TOLERANCE, "east": abs(x2 - width) < TOLERANCE}[edge]


def check_lef(macro, settings, clocks, obstruction_layers, supply_layer, forbidden):
    faults = []
    notes = []
    width, height = macro.size
    if not macro.block:
        faults.append("the macro is not of CLASS BLOCK")

    signals = {name: pin for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    edges, layers = pin_edges(settings, list(signals))
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        if name not in edges:
            faults.append(f"{name} stands on no edge of the floorplan")
            continue
        if len(edges[name]) > 1:
            faults.append(f"{name} is planned on the edges {' and '.join(edges[name])}")
            continue
        edge = edges[name][0]
        if name in clocks and pin["use"] != "CLOCK":
            faults.append(f"clock pin {name} is of USE {pin['use']}, not CLOCK")
        for shape in pin["shapes"]:
            if shape[0] != layers[edge]:
                faults.append(f"{name} has a shape on {shape[0]}, not on {layers[edge]} as the {edge} edge's pins")
            elif shape[1] is None or not touches(shape, edge, width, height):
                faults.append(f"{name} has a shape that does not reach the {edge} edge")
    for pattern in sum((settings[key] for key in ("clock_pin", "north_west_pins", "north_east_pins", "south_pins",
                                                  "west_pins", "east_pins")), []):
        if not expand([pattern], list(signals)):
            faults.append(f"no pin for the floorplan's {pattern}")

    supplies = {name: pin for name, pin in macro.pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            faults.append(f"no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        layers_used = sorted({shape[0] for shape in pin["shapes"]})
        if layers_used != [supply_layer]:
            faults.append(f"supply pin {name} has shapes on {', '.join(layers_used) or 'no layer'}, not on {supply_layer} alone")
        straps = [shape for shape in pin["shapes"] if shape[0] == supply_layer and shape[2] is not None
                  and shape[2] < TOLERANCE and abs(shape[4] - height) < TOLERANCE]
        notes.append(f"{name}: {len(pin['shapes'])} shapes on {', '.join(layers_used)}, {len(straps)} across the whole height")

    obstructed = {}
    for shape in macro.obstructions:
        if shape[1] is not None:
            obstructed[shape[0]] = obstructed.get(shape[0], 0.0) + (shape[3] - shape[1]) * (shape[4] - shape[2])
    for layer in obstruction_layers:
        if layer not in obstructed:
            faults.append(f"no obstruction on {layer}")
        else:
            notes.append(f"obstruction on {layer}: {100 * obstructed[layer] / (width * height):.0f}% of the die")
    for layer in sorted(set(obstructed) - set(obstruction_layers)):
        if layer not in forbidden:
            faults.append(f"an obstruction on {layer}, which the abstract must leave free")

    for layer in forbidden:
        pins = sorted(name for name, pin in macro.pins.items() if any(shape[0] == layer for shape in pin["shapes"]))
        if pins:
            faults.append(f"shapes on {layer} in {', '.join(pins[:4])}{' and more' if len(pins) > 4 else ''}")
        if any(shape[0] == layer for shape in macro.obstructions):
            faults.append(f"an obstruction on {layer}")
        if macro.antenna_layers.get(layer):
            notes.append(f"{macro.antenna_layers[layer]} antenna figures name {layer}, which holds no shape")
    return faults, notes


# Liberty
TOKEN = re.compile(r'\s*(?:(?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*\{|(?P<close>\})|'
                   r'(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>[^;]*);|'
                   r'(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<values>[^)]*)\)\s*;?)', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"HANDOFF VIEWS FAIL: cannot run: unparsed text in {path}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("open"), match.group("args").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise SystemExit(f"HANDOFF VIEWS FAIL: cannot run: unbalanced braces in {path}")
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip().strip('"')
    return root


def liberty_pins(cell):
    """Every bit of the cell's pins and buses: name to pin group."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.name] = pin
    return pins


def read_constraints(paths):
    """Clocks, timed ports and ports with a hold check in some mode's SDC."""
    clocks, timed, hold = set(), set(), set()
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        held, delayed, no_hold = set(), set(), set()
        for statement in text.splitlines():
            if not statement or statement.startswith("#"):
                continue
            ports = {name for group in re.findall(r"get_ports \{([^}]*)\}", statement) for name in group.split()}
            command = statement.split()[0]
            if command == "set_case_analysis":
                held |= ports
            elif command == "create_clock":
                clocks |= ports
            elif command in ("set_input_delay", "set_output_delay"):
                delayed |= ports
            elif command == "set_false_path" and "-hold" in statement.split() and "-from" in statement:
                no_hold |= ports
        timed |= delayed - held
        hold |= delayed - held - no_hold
    return clocks, timed - clocks, hold - clocks


SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
INSERTION = {"min_clock_tree_path", "max_clock_tree_path"}


def read_connections(path):
    """Every net name that some instance of the netlist connects, such as apb_addr[2]."""
    text = Path(path).read_text()
    return set(re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", text))


def check_liberty(path, macro, clocks, timed, hold, connected):
    faults = []
    library = read_liberty(path).children("library")
    cells = [cell for group in library for cell in group.children("cell") if cell.name == macro.name]
    if len(cells) != 1:
        return [f"{len(cells)} cells named {macro.name}"], []
    cell = cells[0]
    notes = []

    width, height = macro.size
    area = float(cell.attributes.get("area", "nan"))
    if not abs(area - width * height) <= 0.001 * width * height:
        faults.append(f"area {area:.0f} um2, not the abstract's {width * height:.0f} um2 ({width} by {height} um)")

    supplies = {name: pin["use"] for name, pin in macro.pins.items() if pin["use"] in ("POWER", "GROUND")}
    pg_pins = {group.name: group.attributes.get("pg_type", "") for group in cell.children("pg_pin")}
    for name, use in sorted(supplies.items()):
        wanted = "primary_power" if use == "POWER" else "primary_ground"
        if pg_pins.get(name) != wanted:
            faults.append(f"supply pin {name} is {pg_pins.get(name) or 'missing'}, not {wanted}")
    for name in sorted(set(pg_pins) - set(supplies)):
        faults.append(f"supply pin {name} is not in the abstract")

    pins = liberty_pins(cell)
    signals = {name: pin for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(pins)):
        faults.append(f"no pin {name}")
    for name in sorted(set(pins) - set(signals)):
        faults.append(f"pin {name} is not in the abstract")
    for name in sorted(set(signals) & set(pins)):
        lef_direction = (signals[name]["direction"] or "").lower()
        if pins[name].attributes.get("direction") != lef_direction:
            faults.append(f"{name} is {pins[name].attributes.get('direction')}, {lef_direction} in the abstract")

    # arcs by the pin that they constrain or drive, and by related pin for through paths
    kinds = {name: set() for name in pins}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            kinds[name].add(kind)
            for related in timing.attributes.get("related_pin", "").split():
                if kind.startswith("combinational") and related in kinds:
                    kinds[related].add("through")

    missing = {}
    unread = []
    for name in sorted(timed & set(pins)):
        direction = pins[name].attributes.get("direction")
        if direction == "input" and not kinds[name] and connected is not None and name not in connected:
            unread.append(name)
            continue
        wanted = [("setup", SETUP), ("hold", HOLD)] if direction == "input" else [("clock to output", OUTPUT)]
        if direction == "input" and name not in hold:
            wanted = wanted[:1]
        for label, types in wanted:
            if not kinds[name] & (types | {"through"}):
                missing.setdefault(label, []).append(name)
    for name in sorted(clocks & set(pins)):
        if pins[name].attributes.get("clock") != "true":
            faults.append(f"clock {name} is not marked as a clock")
        if not INSERTION <= kinds[name]:
            faults.append(f"clock {name} states no insertion delay")
    for label, names in missing.items():
        faults.append(f"no {label} arc on {', '.join(compress(names))}")
    notes.append(f"{len(timed & set(pins))} timed ports, {len(clocks & set(pins))} clocks, area {area:.0f} um2")
    if unread:
        notes.append(f"no arc on {', '.join(compress(unread))}, which the netlist reads nowhere")
    return faults, notes


def compress(names):
    """Bus bits as one entry each bus, such as lb_i[0:15]."""
    buses = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        key, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(key, []).append(bit)
    return [key if bits == [None] else f"{key}[{min(bits)}:{max(bits)}]" if len(bits) == max(bits) - min(bits) + 1
            else f"{key}[{','.join(str(bit) for bit in sorted(bits))}]" for key, bits in buses.items()]


# GDS
def check_gds(path, macro, sources):
    """The GDS holds the level's top cell at the abstract's size, and each cell placed in it that a
    source GDS draws has that drawing's geometry on every layer, so that no block, macro or cell
    stands as an empty abstract."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro.name]:
        return [f"top cells {', '.join(tops)}, not {macro.name}"], []
    top = layout.cell(macro.name)
    faults = []
    box = top.dbbox()
    width, height = macro.size
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > TOLERANCE:
        faults.append(f"outline {box}, not the abstract's 0 0 {width} {height}")

    libraries = []
    for source in sources:
        library = db.Layout()
        library.read(source)
        libraries.append((source, library))

    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    notes = []
    compared = 0
    for name in sorted(placed):
        found = [(source, library) for source, library in libraries if library.has_cell(name)]
        if not found:
            continue
        source, library = found[0]
        differing = differing_layers(layout, layout.cell(name), library, library.cell(name))
        compared += 1
        if differing:
            faults.append(f"{name} differs from its drawing in {source} on {', '.join(differing)}")
        elif library.top_cells() == [library.cell(name)]:
            notes.append(f"{name} placed {placed[name]} times, as drawn in {Path(source).name}")
    notes.append(f"{compared} of {len(placed)} cells placed in {macro.name} compared with their source GDS")

    repeated = [cell.name for index in top.called_cells() for cell in [layout.cell(index)] if repeats(layout, cell)]
    if repeated:
        notes.append(f"{len(repeated)} cells hold a shape or instance more than once, where several source GDS "
                     f"files draw a cell of that name (such as {', '.join(sorted(repeated)[:3])})")
    return faults, notes


def differing_layers(layout, cell, library, drawn):
    """Layers on which the two cells' geometry, flattened and merged, differs."""
    import klayout.db as db

    layers = {}
    for owner, index in [(layout, index) for index in layout.layer_indexes()] + \
            [(library, index) for index in library.layer_indexes()]:
        info = owner.get_info(index)
        layers.setdefault((info.layer, info.datatype), {})[id(owner)] = index
    differing = []
    for (number, datatype), indexes in sorted(layers.items()):
        ours = db.Region(cell.begin_shapes_rec(indexes[id(layout)])) if id(layout) in indexes else db.Region()
        theirs = db.Region(drawn.begin_shapes_rec(indexes[id(library)])) if id(library) in indexes else db.Region()
        if not (ours ^ theirs).is_empty():
            differing.append(f"{number}/{datatype}")
    return differing


def repeats(layout, cell):
    for index in layout.layer_indexes():
        shapes = [str(shape) for shape in cell.shapes(index).each()]
        if len(shapes) != len(set(shapes)):
            return True
    placed = [(instance.cell_index, str(instance.trans)) for instance in cell.each_inst()]
    return len(placed) != len(set(placed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings, for the pins' edges and layers")
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--forbidden-layers", nargs="+", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--gds-sources", nargs="*", default=[], help="GDS files of the cells, macros and blocks")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[], help="the level's SDC of each mode, for the timed ports")
    parser.add_argument("--netlist", help="the level's netlist, whose unread inputs need no arc")
    options = parser.parse_args()

    for path in [options.lef, options.settings, options.gds, options.netlist, *options.gds_sources, *options.liberty,
                 *options.sdc]:
        if path and not Path(path).is_file():
            print(f"HANDOFF VIEWS FAIL: cannot run: missing {path}")
            return 1
    if options.liberty and not options.sdc:
        print("HANDOFF VIEWS FAIL: cannot run: the Liberty check needs the SDC of each mode")
        return 1

    macro = Macro(options.lef, options.top)
    settings = read_settings(options.settings)
    clocks, timed, hold = read_constraints(options.sdc) if options.sdc else (set(settings["clock_pin"]), set(), set())
    results = []
    results.append(("LEF " + Path(options.lef).name,
                    *check_lef(macro, settings, clocks, options.obstruction_layers, options.supply_layer,
                               options.forbidden_layers)))
    if options.gds:
        results.append(("GDS " + Path(options.gds).name, *check_gds(options.gds, macro, options.gds_sources)))
    connected = read_connections(options.netlist) if options.netlist else None
    for path in options.liberty:
        results.append(("LIBERTY " + Path(path).name, *check_liberty(path, macro, clocks, timed, hold, connected)))

    status = 0
    for label, faults, notes in results:
        for note in notes:
            print(f"{label}: {note}")
        for fault in faults:
            print(f"{label}: FAIL {fault}")
        print(f"{label} {'FAIL' if faults else 'PASS'}")
        status |= bool(faults)
    print(f"HANDOFF VIEWS {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
