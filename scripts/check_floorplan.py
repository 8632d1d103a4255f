#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

EDGES = ("north", "south", "east", "west")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    """The level's settings file, as Tcl sees it: each variable as a list of words."""
    script = f"""
        source {{{path}}}
        foreach name [info vars] {{
            if {{[array exists $name] || [string match tcl* $name] || $name in {{argv argv0 argc auto_path errorInfo errorCode}}}} continue
            puts "$name\\x1e[join [set $name] \\x1f]"
        }}
    """
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.split("\n"):
        if not line:
            continue
        name, _, value = line.partition("\x1e")
        settings[name] = value.split("\x1f") if value else []
    return settings


def read_lef_sizes(paths):
    """Size, class and signal pins with their directions of each macro and site in the LEF
    files, in microns."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "SITE" if words[0] == "SITE" else None, "size": (0.0, 0.0), "pins": {}}
            elif name and words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
                masters[name]["pins"][pin] = None
            elif name and pin and words[:1] == ["DIRECTION"]:
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:1] == ["CLASS"] and masters[name]["class"] != "SITE":
                masters[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) / self.scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.scale, int(y) / self.scale, int(count_x), int(count_y),
                              int(step_x) / self.scale, int(step_y) / self.scale))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            entry = {"master": words[2], "place": None, "orient": None, "status": None, "halo": None}
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if placed:
                entry["status"] = placed.group(1)
                entry["place"] = (int(placed.group(2)) / self.scale, int(placed.group(3)) / self.scale)
                entry["orient"] = placed.group(4)
            halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", statement)
            if halo:
                entry["halo"] = tuple(int(v) / self.scale for v in halo.groups())
            self.components[unescape(words[1])] = entry
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[1])
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            placed = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            entry = {"layer": None, "box": None, "use": use.group(1) if use else "SIGNAL"}
            if layer and placed:
                x, y = int(placed.group(2)), int(placed.group(3))
                lx, ly, ux, uy = (int(v) for v in layer.groups()[1:])
                entry["layer"] = layer.group(1)
                entry["box"] = ((x + lx) / self.scale, (y + ly) / self.scale, (x + ux) / self.scale, (y + uy) / self.scale)
            self.pins[name] = entry
        self.nets = {}
        self.net_layers = {}
        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_layers[name] = self.wire_layers(statement)
        self.supply_layers = {}
        for statement in self.section(text, "SPECIALNETS"):
            name = unescape(statement.split()[1])
            self.supply_layers[name] = self.wire_layers(statement)
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" in statement:
                for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                    self.blockages.append(("SOFT" in statement, tuple(int(v) / self.scale for v in box)))

    @staticmethod
    def wire_layers(statement):
        """Layers of the wires in a net's routing; a via alone is one point with a via's name."""
        layers = set()
        for element in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", statement)[1:]:
            if len(re.findall(r"\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)", element)) >= 2:
                layers.add(element.split()[0])
        return layers

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Checker:
    def __init__(self, level, design, settings, limits, masters):
        self.level = level
        self.design = design
        self.settings = settings
        self.limits = limits
        self.masters = masters
        self.failures = []
        self.edits = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)

    def value(self, name, default=None):
        words = self.settings.get(name)
        if not words:
            return default
        return float(words[0])

    def words(self, name):
        return self.settings.get(name, [])

    def core(self):
        rows = self.design.rows
        if not rows:
            return None
        left = min(r[1] for r in rows)
        bottom = min(r[2] for r in rows)
        right = max(r[1] + r[3] * r[5] for r in rows)
        top = max(r[2] + self.site_height(r[0]) for r in rows)
        return (left, bottom, right, top)

    def site_height(self, site):
        if site not in self.masters:
            raise SystemExit(f"no LEF gives the site {site}: pass the technology LEF")
        return self.masters[site]["size"][1]

    def outline(self):
        lx, ly, ux, uy = self.design.die
        width, height = ux - lx, uy - ly
        ratio = self.value("die_ratio")
        if ratio:
            self.expect(abs(width / height - ratio) <= 0.001 * ratio,
                        f"outline: die {width:.2f} x {height:.2f} um, ratio {width / height:.4f} against {ratio}")
        self.expect(bool(self.design.rows), f"outline: {len(self.design.rows)} rows")

    def utilization(self):
        target = self.value("utilization")
        if target is None:
            return
        tolerance = self.value("utilization_tolerance", 0.05)
        core = self.core()
        core_area = sum(r[3] * r[5] * self.site_height(r[0]) for r in self.design.rows)
        cells = 0.0
        macros = 0.0
        for name, entry in self.design.components.items():
            master = self.masters.get(entry["master"])
            if master is None:
                self.expect(False, f"utilization: no LEF for {entry['master']} ({name})")
                continue
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macros += area
            elif master["class"] == "CORE":
                cells += area
        free = core_area - macros
        share = cells / free if free > 0 else float("inf")
        self.expect(abs(share - target) <= tolerance,
                    f"utilization: {100 * share:.1f}% of {free:.0f} um2 free core ({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), "
                    f"target {100 * target:.0f}% +/- {100 * tolerance:.0f}")

    def ports(self, patterns):
        names = []
        for pattern in patterns:
            found = [p for p in self.design.pins if p == pattern or re.fullmatch(re.escape(pattern) + r"\[\d+\]", p)]
            names.extend(sorted(found))
        return names

    def edge_of(self, box):
        lx, ly, ux, uy = self.design.die
        distances = {"north": uy - box[3], "south": box[1] - ly, "east": ux - box[2], "west": box[0] - lx}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] < 0.01 else None

    def pins(self):
        signal = [p for p, e in self.design.pins.items() if e["use"] not in ("POWER", "GROUND")]
        unplaced = [p for p in signal if self.design.pins[p]["box"] is None]
        self.expect(not unplaced, f"pins: {len(signal) - len(unplaced)} of {len(signal)} placed" +
                    (f", not {', '.join(unplaced[:5])}" if unplaced else ""))
        sides = {}
        for edge in EDGES:
            for group in ("", "_west", "_east"):
                for name in self.ports(self.words(f"{edge}{group}_pins")):
                    sides[name] = edge
        clock = self.words("clock_pin")
        for name in clock:
            sides[name] = "north"
        for edge in EDGES:
            names = [n for n, e in sides.items() if e == edge]
            wrong = [n for n in names if self.design.pins.get(n, {}).get("box") is None
                     or self.edge_of(self.design.pins[n]["box"]) != edge]
            if names:
                self.expect(not wrong, f"pins: {len(names)} on the {edge} edge" + (f", not {', '.join(wrong[:5])}" if wrong else ""))
        named = [w for edge in EDGES for group in ("", "_west", "_east") for w in self.words(f"{edge}{group}_pins")] + clock
        missing = [w for w in named if not self.ports([w])]
        self.expect(not missing, "pins: every port of the settings is in the design" + (f", not {', '.join(missing[:5])}" if missing else ""))
        unsided = [p for p in signal if p not in sides]
        self.expect(not unsided, "pins: every port has a side in the settings" + (f", not {', '.join(unsided[:5])}" if unsided else ""))
        for name in clock:
            box = self.design.pins.get(name, {}).get("box")
            lx, _, ux, _ = self.design.die
            if box:
                offset = (box[0] + box[2]) / 2 - (lx + ux) / 2
                self.expect(abs(offset) <= 0.01 * (ux - lx),
                            f"pins: {name} {offset:+.2f} um from the centre of the north edge")
        allowed = self.signal_layers()
        layers = {e["layer"] for p, e in self.design.pins.items() if p in signal and e["layer"]}
        self.expect(layers <= set(allowed), f"pins: on {', '.join(sorted(layers))}, within {allowed[0]} to {allowed[-1]}")

    def pairs(self):
        """Pins that must match another's offset and layer on the opposite edge."""
        words = self.words("matched_pins")
        for west, east in zip(words[0::2], words[1::2]):
            ins, outs = self.ports([west]), self.ports([east])
            self.expect(len(ins) == len(outs) and len(ins) > 0, f"pins: {west} and {east} have {len(ins)} and {len(outs)} bits")
            moved = []
            for a, b in zip(ins, outs):
                pa, pb = self.design.pins[a], self.design.pins[b]
                if pa["box"] is None or pb["box"] is None or pa["layer"] != pb["layer"] or abs(pa["box"][1] - pb["box"][1]) > 0.001:
                    moved.append(a)
            self.expect(not moved, f"pins: {west} and {east} at the same offsets and layer" + (f", not {', '.join(moved[:3])}" if moved else ""))

    def block(self, name):
        """A macro by its own name or that of the wrapper around it, as (left, bottom, right, top)."""
        found = [n for n, e in self.design.components.items()
                 if (n == name or n.startswith(name + "."))
                 and self.masters.get(e["master"], {}).get("class") == "BLOCK" and e["place"]]
        if len(found) != 1:
            return None
        entry = self.design.components[found[0]]
        width, height = self.masters[entry["master"]]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = entry["place"]
        return (x, y, x + width, y + height)

    def glob_ports(self, pattern):
        return sorted(p for p in self.design.pins if fnmatch.fnmatchcase(p, pattern))

    def pin_places(self):
        """Pins over a macro's x span, between two macros in x, or between two macros in y."""
        words = self.words("pins_over")
        for pattern, name in zip(words[0::2], words[1::2]):
            box = self.block(name)
            names = self.glob_ports(pattern)
            outside = [n for n in names if box is None or not self.design.pins[n]["box"]
                       or self.design.pins[n]["box"][0] < box[0] or self.design.pins[n]["box"][2] > box[2]]
            self.expect(names and not outside, f"pins: {len(names)} of {pattern} over {name}" +
                        (f", not {', '.join(outside[:3])}" if outside else ""))
        words = self.words("pins_between")
        for pattern, west, east in zip(words[0::3], words[1::3], words[2::3]):
            low, high = self.block(west), self.block(east)
            names = self.glob_ports(pattern)
            outside = [n for n in names if low is None or high is None or not self.design.pins[n]["box"]
                       or self.design.pins[n]["box"][0] < low[2] or self.design.pins[n]["box"][2] > high[0]]
            self.expect(names and not outside, f"pins: {len(names)} of {pattern} between {west} and {east}" +
                        (f", not {', '.join(outside[:3])}" if outside else ""))
        words = self.words("pins_beside")
        for pattern, south, north in zip(words[0::3], words[1::3], words[2::3]):
            low, high = self.block(south), self.block(north)
            names = self.glob_ports(pattern)
            outside = [n for n in names if low is None or high is None or not self.design.pins[n]["box"]
                       or self.design.pins[n]["box"][1] < low[3] or self.design.pins[n]["box"][3] > high[1]]
            self.expect(names and not outside, f"pins: {len(names)} of {pattern} between {south} and {north} in height" +
                        (f", not {', '.join(outside[:3])}" if outside else ""))

    def block_row(self):
        """Blocks in one row, west to east, with channels no wider than the limit."""
        names = self.words("tiles")
        if not names:
            return
        boxes = [self.block(n) for n in names]
        self.expect(all(boxes), f"blocks: {', '.join(names)} placed")
        if not all(boxes):
            return
        self.expect(len({b[1] for b in boxes}) == 1, f"blocks: {', '.join(names)} in one row")
        channels = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
        limit = self.value("tile_channel_max")
        self.expect(all(0 < c <= limit for c in channels),
                    f"blocks: channels {', '.join(f'{c:.2f}' for c in channels)} um west to east, at most {limit}")

    def signal_layers(self):
        low, high = self.words("signal_layers")
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        return order[order.index(low):order.index(high) + 1]

    def layers(self):
        routing = self.limits.get("routing", {})
        top_layer = routing.get("top_layer")
        allowed = self.signal_layers()
        self.expect(top_layer is None or allowed[-1] == top_layer,
                    f"layers: signals up to {allowed[-1]}, the specification's top layer {top_layer}")
        wired = set().union(*self.design.net_layers.values()) if self.design.net_layers else set()
        extra = wired - set(allowed) - {"Metal1"}
        self.expect(not extra, "layers: signal wires within the signal layers" + (f", not on {', '.join(sorted(extra))}" if extra else ""))
        supply = set().union(*self.design.supply_layers.values()) if self.design.supply_layers else set()
        planned = set(self.words("supply_layers"))
        self.expect(supply <= planned, f"layers: supply on {', '.join(sorted(supply)) or 'nothing'}, within {', '.join(sorted(planned))}")
        top_supply = routing.get("top_supply_layer")
        pins = {e["layer"] for e in self.design.pins.values() if e["use"] in ("POWER", "GROUND")}
        if top_supply:
            self.expect(pins == {top_supply}, f"layers: supply pins on {', '.join(sorted(pins)) or 'nothing'}, the specification's {top_supply}")
        self.expect("TopMetal2" not in supply | wired, "layers: nothing on TopMetal2")

    def macros(self):
        patterns = self.words("macro_instances")
        if not patterns:
            return
        orient = self.value_word("macro_orientation", "R0")
        pin_halo, other_halo = self.value("halo_pin_side", 0.0), self.value("halo_other", 0.0)
        found = {n: e for n, e in self.design.components.items()
                 if self.masters.get(e["master"], {}).get("class") == "BLOCK"}
        for pattern in patterns:
            names = [n for n in found if re.search(pattern, n)]
            self.expect(len(names) == 1, f"macros: one instance matches {pattern}" + (f", found {len(names)}" if len(names) != 1 else ""))
        haloed = self.words("halo_instances") or list(found)
        for name, entry in sorted(found.items()):
            placed = DEF_ORIENTATIONS.get(entry["orient"], entry["orient"])
            self.expect(entry["status"] in ("FIXED", "PLACED") and placed == orient,
                        f"macros: {name} {entry['status']} {placed}, expected {orient}")
            if not any(name == h or name.startswith(h + ".") for h in haloed):
                continue
            halo = entry["halo"]
            self.expect(halo is not None and min(halo) >= other_halo - 0.001 and max(halo) >= pin_halo - 0.001,
                        f"macros: {name} halo {halo}, at least {pin_halo} on the pin side and {other_halo} elsewhere")
        soft = [b for soft, b in self.design.blockages if soft]
        expected = int(self.value("soft_blockages", 0))
        self.expect(len(soft) >= expected, f"macros: {len(soft)} soft blockages, at least {expected}")

    def keepouts(self):
        """No cell within a macro's halo or a hard placement blockage."""
        boxes = [box for soft, box in self.design.blockages if not soft]
        for entry in self.design.components.values():
            master = self.masters.get(entry["master"])
            if master and master["class"] == "BLOCK" and entry["place"]:
                width, height = master["size"]
                if entry["orient"] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom, right, top = entry["halo"] or (0, 0, 0, 0)
                x, y = entry["place"]
                boxes.append((x - left, y - bottom, x + width + right, y + height + top))
        inside = []
        for name, entry in self.design.components.items():
            master = self.masters.get(entry["master"])
            if not master or master["class"] != "CORE" or not entry["place"]:
                continue
            x, y = entry["place"]
            width, height = master["size"]
            if any(x < b[2] - 1e-6 and x + width > b[0] + 1e-6 and y < b[3] - 1e-6 and y + height > b[1] + 1e-6 for b in boxes):
                inside.append(name)
        self.expect(not inside, f"keep-outs: no cell in {len(boxes)} halos and hard blockages" +
                    (f", {len(inside)} inside, such as {inside[0]}" if inside else ""))

    def value_word(self, name, default):
        words = self.words(name)
        return words[0] if words else default

    def scan(self):
        masters = set(self.words("scan_swap")[1::2])
        spare = self.value_word("spare_prefix", None)
        flops = {n for n, e in self.design.components.items()
                 if e["master"] in masters and not (spare and n.startswith(spare))}
        pin_nets = {}
        for net, members in self.design.nets.items():
            for member in members:
                pin_nets[member] = net
        blocks = {n for n, e in self.design.components.items()
                  if self.masters.get(e["master"], {}).get("class") == "BLOCK"}

        def reached(net):
            """Scan inputs and ports that a net reaches, through the buffers and inverters of repair."""
            found, ports, nets, seen = [], [], [net], set()
            while nets:
                net = nets.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for inst, pin in self.design.nets[net]:
                    if inst == "PIN":
                        ports.append(pin)
                    elif pin == "SCD" and inst in flops:
                        found.append((inst, None))
                    elif inst in blocks and re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append((inst, pin))
                    elif pin == "A" and re.search(r"_(buf|inv)_\d+$", self.design.components.get(inst, {}).get("master", "")):
                        nets.append(pin_nets.get((inst, "X")) or pin_nets.get((inst, "Y")))
                    elif pin == "A" and re.search(r"\.scan_gate_", inst):
                        # the gate that holds a tile's scan input low outside shift
                        nets.append(pin_nets.get((inst, "X")))
            return found, ports

        chains = []
        for index, port in enumerate(self.words("scan_inputs")):
            net = pin_nets.get(("PIN", port))
            end = self.words("scan_outputs")[index]
            chain = []
            passed = []
            seen = set()
            while net and net not in seen:
                seen.add(net)
                found, ports = reached(net)
                found = [f for f in found if f[0] not in chain]
                if end in ports and not found:
                    chains.append(chain)
                    break
                if len(found) != 1:
                    break
                inst, pin = found[0]
                # A block's own chain runs from its scan input to the scan output of that bit.
                if pin:
                    passed.append(f"{inst}/{pin}")
                    net = pin_nets.get((inst, pin.replace("scan_in", "scan_out")))
                else:
                    chain.append(inst)
                    net = pin_nets.get((inst, "Q"))
            else:
                chain = None
            lengths = len(chain) if chain is not None else 0
            self.expect(chains and chains[-1] is chain, f"scan: chain {index} from {port} to {end}, {lengths} flops" +
                        (f" and {', '.join(passed)}" if passed else ""))
        stitched = sum(len(c) for c in chains)
        expected = int(self.value("scan_chains", 0))
        self.expect(len(chains) == expected, f"scan: {len(chains)} chains, {expected} planned")
        self.expect(stitched == len(flops) and len(flops) > 0, f"scan: {stitched} of {len(flops)} scan flops on a chain")
        balanced = int(self.value("scan_balanced", len(chains)))
        if balanced > 1 and len(chains) >= balanced:
            lengths = [len(c) for c in chains[:balanced]]
            self.expect(max(lengths) - min(lengths) <= 1 + 0.02 * max(lengths), f"scan: chain lengths {lengths}")

    def spares(self):
        """Spare clusters: the planned count, one mix each, fixed, every input tied in its own
        cluster, every output open, and the reach from any logic cell to the nearest spare of each kind.

        After an ECO the pins that its edit list connects are on the listed nets instead, and the
        reach of the spares left is given without a bound."""
        prefix = self.value_word("spare_prefix", None)
        mix = self.words("spare_mix")
        self.expect(bool(prefix and mix), "spares: a prefix and a mix in the settings")
        if not (prefix and mix):
            return
        expected_mix = {}
        for master, count in zip(mix[0::2], mix[1::2]):
            expected_mix[master] = expected_mix.get(master, 0) + int(count)
        for tie in ("sg13g2_tielo", "sg13g2_tiehi"):
            expected_mix[tie] = expected_mix.get(tie, 0) + 1
        clusters = {}
        for name, entry in self.design.components.items():
            match = re.match(re.escape(prefix) + r"(\d+)_", name)
            if name.startswith(prefix):
                clusters.setdefault(match.group(1) if match else name, []).append(name)
        grid = [int(v) for v in self.words("spare_grid")]
        planned = grid[0] * grid[1] if grid else int(self.value("spare_clusters", 0))
        self.expect(len(clusters) == planned, f"spares: {len(clusters)} clusters, {planned} planned")

        pin_nets = {}
        for net, members in self.design.nets.items():
            for member in members:
                pin_nets[member] = net
        listed = {}
        for inst, pin, net in self.edits:
            listed[(unescape(inst), pin)] = unescape(net) if net else None
        used = {inst for inst, _ in listed if inst.startswith(prefix)}
        wrong = [f"{inst}/{pin} on {pin_nets.get((inst, pin)) or 'no net'}, listed on {net or 'no net'}"
                 for (inst, pin), net in sorted(listed.items()) if pin_nets.get((inst, pin)) != net]
        for tag, names in sorted(clusters.items()):
            found = {}
            for name in names:
                entry = self.design.components[name]
                found[entry["master"]] = found.get(entry["master"], 0) + 1
                if entry["status"] != "FIXED":
                    wrong.append(f"{name} is {entry['status'] or 'unplaced'}")
            if found != expected_mix:
                wrong.append(f"cluster {tag} holds {found}")
            ties = {f"{prefix}{tag}_low", f"{prefix}{tag}_high"}
            for tie in ties:
                outside = [i for i, p in self.design.nets.get(tie, []) if i not in names and listed.get((i, p)) != tie]
                if tie not in self.design.nets or outside:
                    wrong.append(f"tie net {tie} {'reaches ' + outside[0] if outside else 'is missing'}")
            for name in names:
                master = self.design.components[name]["master"]
                for pin, direction in self.masters.get(master, {}).get("pins", {}).items():
                    net = pin_nets.get((name, pin))
                    if (name, pin) in listed:
                        continue
                    if master.startswith("sg13g2_tie") or (direction == "INPUT" and pin == "CLK"):
                        tied = net is not None
                    elif direction == "INPUT":
                        tied = net in ties
                    else:
                        tied = net is None
                    if not tied:
                        wrong.append(f"{name}/{pin} on {net or 'no net'}")
        self.expect(not wrong, "spares: one mix a cluster, fixed, inputs tied within the cluster, outputs open" +
                    (f" ({len(wrong)} faults, such as {wrong[0]})" if wrong else ""))

        # reach, from the centre of each logic cell to the centre of the nearest spare of a kind
        # The clock tree's own buffers are left out, since no fix takes a spare into the tree.
        def centre(entry):
            width, height = self.masters.get(entry["master"], {}).get("size", (0.0, 0.0))
            return entry["place"][0] + width / 2, entry["place"][1] + height / 2
        kinds = {}
        for names in clusters.values():
            for name in names:
                entry = self.design.components[name]
                if entry["place"] and not entry["master"].startswith("sg13g2_tie") and name not in used:
                    kinds.setdefault(entry["master"], []).append(centre(entry))
        logic = [(n, centre(e)) for n, e in self.design.components.items()
                 if not n.startswith(prefix) and e["place"] and self.masters.get(e["master"], {}).get("class") == "CORE"
                 and not re.match(r"sg13g2_(fill|decap|antenna)", e["master"]) and not re.match(r"clk(buf|load|inv)_", n)]
        reach_max = float(self.value("spare_reach", 0))
        for master, spots in sorted(kinds.items()):
            reach, farthest = max((min(abs(x - sx) + abs(y - sy) for sx, sy in spots), name)
                                  for name, (x, y) in logic) if logic else (0.0, "none")
            if used:
                print(f"note  spares left after the ECO's {len(used)}: every logic cell within {reach:.0f} um of a "
                      f"{master} (farthest {farthest}; the release's bound of {reach_max:.0f} um is not judged)")
                continue
            self.expect(0 < reach <= reach_max,
                        f"spares: every logic cell within {reach:.0f} um of a {master}, at most {reach_max:.0f} um"
                        f" (farthest {farthest})")

    def run(self, only=None):
        if only:
            getattr(self, only)()
            return not self.failures
        self.outline()
        self.utilization()
        self.pins()
        self.pairs()
        self.pin_places()
        self.macros()
        self.block_row()
        self.keepouts()
        self.layers()
        self.scan()
        self.spares()
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name, as in flow/LEVEL/settings.tcl")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", help="settings file; default flow/LEVEL/settings.tcl")
    parser.add_argument("--limits", help="limits file; default signoff/LEVEL.limits.toml")
    parser.add_argument("--only", choices=["spares"], help="one check alone, such as the spares on a routed DEF")
    parser.add_argument("--edits", help="an ECO's edit list, whose connections the spares check takes as made")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings or f"flow/{arguments.level}/settings.tcl")
    limits = tomllib.loads(Path(arguments.limits or f"signoff/{arguments.level}.limits.toml").read_text())
    design = Def(arguments.def_file)
    checker = Checker(arguments.level, design, settings, limits, read_lef_sizes(arguments.lef))
    if arguments.edits:
        for line in Path(arguments.edits).read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if words and words[0] in ("connect", "disconnect"):
                checker.edits.append((words[1], words[2], words[3] if words[0] == "connect" else None))
    passed = checker.run(arguments.only)
    print(f"{arguments.level}: floorplan check {'passed' if passed else 'FAILED'}, {len(checker.failures)} failures")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
