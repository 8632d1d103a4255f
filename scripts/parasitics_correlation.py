#!/usr/bin/env python3
"""Correlate the flow's parasitics with sign-off's on one routed database."""

import argparse
import concurrent.futures
import math
import os
import shutil
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
TECH_LEF = PLATFORM / "lef/sg13g2_tech.lef"

# Liberty corners of the standard cells and of the SRAMs
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SETS = {"flow": "flow", "signoff": "sign-off"}
ENDPOINT_CHECK = {"slow": ("max", "setup"), "fast": ("min", "hold")}

RATIO_LIMIT = 0.10
SLACK_LIMIT = 0.05
# Wire delays under a picosecond stay out of the ratios, where rounding alone moves them by 10%.
DELAY_FLOOR = 0.001
FIT_MIN_LENGTH = 10.0


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} does not exist")
    return path


def plain(name):
    return name.replace("\\", "")


# technology LEF

def read_tech(path):
    layers, kinds, vias = [], {}, {}
    block = None
    for line in need(path, "technology LEF").read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None and keyword == "PROPERTYDEFINITIONS":
            block = (keyword, keyword)
        elif block is None and keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            block = (keyword, words[1])
            if keyword == "LAYER":
                layers.append(words[1])
            elif keyword == "VIA":
                vias[words[1]] = []
        elif block and keyword == "END" and words[1:2] == [block[1]]:
            block = None
        elif block and block[0] == "LAYER" and keyword == "TYPE":
            kinds[block[1]] = words[1].upper()
        elif block and block[0] == "VIA" and keyword == "LAYER":
            vias[block[1]].append(words[1])

    routing = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    cuts = [layer for layer in layers if kinds.get(layer) == "CUT"]
    via_layers = {}
    for name, stack in vias.items():
        cut = [layer for layer in stack if kinds.get(layer) == "CUT"]
        metal = [layer for layer in stack if kinds.get(layer) == "ROUTING"]
        if len(cut) == 1 and len(metal) == 2:
            via_layers[name] = (cut[0], metal[0], metal[1])
    return routing, cuts, via_layers


# routed DEF

def def_statements(path):
    section, statement = None, []
    with open(need(path, "DEF"), encoding="utf-8", errors="replace") as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DESIGN", "UNITS"):
                    yield words[0], words
                elif words[0] in ("COMPONENTS", "VIAS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, statement
                    statement = []
                else:
                    statement.append(word)


def route_lengths(tokens, units, vias):
    length, count = defaultdict(float), defaultdict(int)
    layer, last, at = None, None, 0
    while at < len(tokens):
        word = tokens[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer, last = tokens[at + 1], None
            at += 2
        elif word == "+":
            layer = None
            at += 1
        elif layer is None or word == "TAPER" or word.lstrip("-").isdigit():
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            at += 2
        elif word in ("(", "RECT", "VIRTUAL"):
            start = at if word == "(" else at + 1
            at = tokens.index(")", start) + 1
            if word == "RECT":
                continue
            x, y = tokens[start + 1], tokens[start + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last and word == "(":
                length[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
        elif word in vias:
            cut, bottom, top = vias[word]
            count[cut] += 1
            layer = top if layer == bottom else bottom
            at += 1
        else:
            raise Failure(f"the DEF uses a via {word} that neither the technology LEF nor the DEF defines")
    return length, count


def read_def(path, vias):
    design, units, masters, nets = None, 1000, set(), {}
    for section, words in def_statements(path):
        if section == "DESIGN":
            design = words[1]
        elif section == "UNITS":
            units = int(words[3])
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            masters.add(words[2])
        elif section == "VIAS" and "LAYERS" in words:
            at = words.index("LAYERS")
            vias[words[1]] = (words[at + 2], words[at + 1], words[at + 3])
        elif section == "NETS" and words[:1] == ["-"]:
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            first = words.index("+") if "+" in words else len(words)
            length, count = route_lengths(words[first:], units, vias)
            nets[plain(words[1])] = {"length": length, "vias": count, "default_rule": "NONDEFAULTRULE" not in words}
    if design is None or not nets:
        raise Failure(f"{path} holds no DESIGN line or no nets")
    return design, masters, nets


# SPEF

def spef_value(word):
    parts = word.split(":")
    return float(parts[1] if len(parts) == 3 else parts[0])


def read_spef(path):
    design, c_unit, r_unit = None, None, None
    names, nets = {}, {}
    net, section = None, None
    with open(need(path, "SPEF"), encoding="utf-8", errors="replace") as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            try:
                if number == 1 and words[0] != "*SPEF":
                    raise ValueError("no *SPEF header")
                if words[0] == "*DESIGN":
                    design = words[1].strip('"')
                elif words[0] == "*C_UNIT":
                    c_unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
                elif words[0] == "*R_UNIT":
                    r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                elif words[0] == "*NAME_MAP":
                    section = "names"
                elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = words[0]
                elif section == "names" and words[0][1:].isdigit():
                    names[words[0][1:]] = words[1]
                elif words[0] == "*D_NET":
                    if net is not None or c_unit is None or r_unit is None:
                        raise ValueError("*D_NET ahead of the units or inside another net")
                    name = words[1]
                    net = plain(names[name[1:]] if name[1:].isdigit() else name)
                    nets[net] = [0.0, 0.0]
                    section = None
                elif words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                elif words[0] == "*END":
                    if net is None:
                        raise ValueError("*END outside a net")
                    net = None
                elif net is not None and section == "*CAP":
                    nets[net][0] += spef_value(words[-1]) * c_unit
                elif net is not None and section == "*RES":
                    nets[net][1] += spef_value(words[3]) * r_unit
            except (ValueError, IndexError, KeyError) as error:
                raise Failure(f"{path} line {number} does not parse ({error}): {line.strip()[:80]}")
    if net is not None or not nets:
        raise Failure(f"{path} does not parse: {'the last net has no *END' if nets else 'it holds no *D_NET'}")
    return design, nets


# per-layer fit

def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise Failure("the per-layer fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit(samples, columns):
    size = len(columns)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for features, target in samples:
        values = [features.get(column, 0.0) for column in columns]
        for i in range(size):
            right[i] += values[i] * target
            for j in range(size):
                normal[i][j] += values[i] * values[j]
    solution = dict(zip(columns, solve(normal, right)))
    error = sum((target - sum(solution[c] * features.get(c, 0.0) for c in columns)) ** 2 for features, target in samples)
    total = sum(target ** 2 for _, target in samples)
    return solution, math.sqrt(error / total)


def fit_nets(nets, spefs):
    chosen = [name for name, net in nets.items() if net["default_rule"]
              and sum(net["length"].values()) >= FIT_MIN_LENGTH and all(name in spef for spef in spefs)]
    wire, vias = defaultdict(float), defaultdict(int)
    for name in chosen:
        for layer, length in nets[name]["length"].items():
            wire[layer] += length
        for cut, count in nets[name]["vias"].items():
            vias[cut] += count
    return chosen, wire, vias


def layer_fit(nets, parasitics, chosen, layers, cuts):
    capacitance = [(nets[name]["length"], parasitics[name][0] * 1e15) for name in chosen]
    resistance = [({**nets[name]["length"], **nets[name]["vias"]}, parasitics[name][1]) for name in chosen]
    c_fit, c_error = fit(capacitance, layers)
    r_fit, r_error = fit(resistance, layers + cuts)
    return {"c": c_fit, "r": r_fit, "c_error": c_error, "r_error": r_error}


# timing sessions

def block_views(masters, corner, views):
    standard, sram = CORNERS[corner]
    lefs = [TECH_LEF, PLATFORM / "lef/sg13g2_stdcell.lef"]
    libs = [PLATFORM / f"lib/sg13g2_stdcell_{standard}.lib"]
    for master in sorted(masters):
        if master.startswith("sg13g2_"):
            continue
        if master.startswith("RM_IHPSG13_"):
            lefs.append(SRAM / "lef" / f"{master}.lef")
            libs.append(SRAM / "lib" / f"{master}_{sram}.lib")
        elif views is None:
            raise Failure(f"the design holds the block {master}: give the folder of its views with --views")
        else:
            lefs.append(views / f"{master}.lef")
            libs.append(views / f"{master}_{corner}.lib")
    for path in lefs + libs:
        need(path, "view")
    return lefs, libs


def run_session(work, name, environment):
    result = work / f"{name}.tsv"
    log = work / f"{name}.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               str(ROOT / "scripts/parasitics_correlation.tcl")]
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment, "RESULT_FILE": str(result)}).returncode
    if status != 0:
        tail = "\n  ".join(log.read_text().splitlines()[-5:])
        raise Failure(f"openroad session {name} failed with exit {status} ({log}):\n  {tail}")
    return result


def read_session(path):
    wires, slacks, unannotated, missing = {}, {"max": {}, "min": {}}, set(), []
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "wire":
            wires[tuple(words[1:4])] = (float(words[4]), float(words[5]))
        elif words[0] == "slack":
            pin, slack = words[2], float(words[3])
            slacks[words[1]][pin] = min(slack, slacks[words[1]].get(pin, slack))
        elif words[0] == "unannotated":
            unannotated.add(words[1])
        elif words[0] == "missing":
            missing.append(words[1])
    return {"wires": wires, "slacks": slacks, "unannotated": unannotated, "missing": missing}


# comparison

def spread(ratio):
    return max(ratio, 1 / ratio) if ratio > 0 else math.inf


def ratio_summary(ratios):
    if not ratios:
        return ["0", "n/a", "n/a", "0"]
    worst = max(ratios, key=spread)
    outside = sum(1 for ratio in ratios if abs(ratio - 1) > RATIO_LIMIT)
    return [str(len(ratios)), f"{statistics.median(ratios):.3f}", f"{worst:.3f}", str(outside)]


def compare_wires(corner, sessions, nets, long_nets):
    for key in SETS:
        session = sessions[key, corner]
        if session["missing"]:
            raise Failure(f"{corner} {SETS[key]}: the timer has no net {session['missing'][0]} "
                          f"({len(session['missing'])} of the long nets)")
        bare = {wire[1] for wire in session["wires"]} & session["unannotated"]
        if bare:
            raise Failure(f"{corner} {SETS[key]}: {len(bare)} long-net drivers have no parasitics, e.g. {min(bare)}")
    flow, signoff = sessions["flow", corner]["wires"], sessions["signoff", corner]["wires"]
    if flow.keys() != signoff.keys():
        odd = sorted(flow.keys() ^ signoff.keys())
        raise Failure(f"{corner}: {len(odd)} wire arcs are timed in one set only, e.g. {' '.join(odd[0])}")
    bare = set(long_nets) - {wire[0] for wire in signoff}
    if bare:
        raise Failure(f"{corner}: {len(bare)} long nets have no wire arcs, e.g. {min(bare)}")

    rows = []
    for key, (delay, slew) in signoff.items():
        flow_delay, flow_slew = flow[key]
        rows.append({
            "net": key[0], "load": key[2], "corner": corner, "length": sum(nets[key[0]]["length"].values()),
            "delay": (flow_delay, delay), "delay_ratio": flow_delay / delay if delay >= DELAY_FLOOR else None,
            "slew_ratio": flow_slew / slew if slew > 0 else None,
        })
    return rows


def compare_endpoints(corner, sessions, count):
    side, check = ENDPOINT_CHECK[corner]
    flow = sessions["flow", corner]["slacks"][side]
    signoff = sessions["signoff", corner]["slacks"][side]
    if not signoff:
        raise Failure(f"{corner}: the sign-off set gives no {check} endpoints")
    ranked = sorted(signoff, key=lambda pin: (signoff[pin], pin))[:count]
    absent = [pin for pin in ranked if pin not in flow]
    if absent:
        raise Failure(f"{corner}: {len(absent)} of sign-off's worst {check} endpoints have no slack "
                      f"in the flow set, e.g. {absent[0]}")
    differences = [flow[pin] - signoff[pin] for pin in ranked]
    worst = max(differences, key=abs)
    flow_worst, signoff_worst = min(flow.values()), min(signoff.values())
    return [corner, check, str(len(ranked)), f"{statistics.median(differences):+.3f}", f"{worst:+.3f}",
            str(sum(1 for difference in differences if abs(difference) > SLACK_LIMIT)),
            f"{flow_worst:.3f}", f"{signoff_worst:.3f}",
            "yes" if abs(flow_worst - signoff_worst) > SLACK_LIMIT else "no"]


# report

def table(headers, rows, rst):
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join(("=" if rst else "-") * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    body = [line(headers), rule] + [line(row) for row in rows]
    return "\n".join([rule] + body + [rule] if rst else body)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def number(value, digits):
    return "n/a" if value is None else f"{value:.{digits}f}"


def ratio(flow, signoff):
    return "n/a" if flow is None or signoff is None or signoff == 0 else f"{flow / signoff:.3f}"


def layer_table(fits, corner, routing, wire, vias, rst):
    flow, signoff = fits["flow", corner], fits["signoff", corner]
    rows = []
    for layer in routing:
        r = flow["r"].get(layer), signoff["r"].get(layer)
        c = flow["c"].get(layer), signoff["c"].get(layer)
        rows.append([layer, f"{wire[layer] / 1000:.1f}", number(r[0], 4), number(r[1], 4), ratio(*r),
                     number(c[0], 4), number(c[1], 4), ratio(*c)])
    for cut in signoff["r"]:
        if cut in routing:
            continue
        r = flow["r"][cut], signoff["r"][cut]
        rows.append([cut, f"{vias[cut]} vias", number(r[0], 2) + " /via", number(r[1], 2) + " /via", ratio(*r),
                     "", "", ""])
    headers = ["layer", "fit wire mm", "R flow ohm/um", "R sign-off", "ratio", "C flow fF/um", "C sign-off", "ratio"]
    return table(headers, rows, rst)


def report(level, inputs, notes, fits, fitted, totals, wires, endpoints, threshold, routing, rst):
    chosen, wire, vias = fitted
    section = "-" if rst else "="
    out = [heading(f"Parasitics correlation of {level}, flow against sign-off", "=" if rst else "#")]
    out.append(table(["set", "corner", "SPEF"], inputs, rst) + "\n")
    out += [note + "\n" for note in notes]

    out.append(heading("Per-layer resistance and capacitance", section))
    out.append(f"Each figure is a least-squares fit over the {len(chosen)} nets on the default rule with at least "
               f"{FIT_MIN_LENGTH:.0f} um of wire. A net's SPEF capacitance (ground and coupling) is fitted to its "
               f"routed length per layer from the DEF, and the sum of its resistors to the same lengths plus its "
               f"via count per cut layer. A layer with too little wire to fit shows n/a.\n")
    for corner in CORNERS:
        flow, signoff = fits["flow", corner], fits["signoff", corner]
        out.append(f"{corner.capitalize()} corner:\n")
        out.append(layer_table(fits, corner, routing, wire, vias, rst) + "\n")
        out.append(f"Relative RMS residual of the fits: C {flow['c_error']:.1%} flow, {signoff['c_error']:.1%} "
                   f"sign-off, and R {flow['r_error']:.1%} flow, {signoff['r_error']:.1%} sign-off. Summed over "
                   f"every net in both sets, flow over sign-off is {totals[corner][0]:.3f} for C and "
                   f"{totals[corner][1]:.3f} for R.\n")

    out.append(heading(f"Nets longer than {threshold:.0f} um", section))
    left_out = sum(1 for corner in CORNERS for row in wires[corner] if row["delay_ratio"] is None)
    out.append(f"Ratios are flow over sign-off at each load pin, for the wire delay from the driver pin and for "
               f"the slew at the load. Wire delays under {DELAY_FLOOR * 1000:.0f} ps in sign-off stay out of the "
               f"delay ratios ({left_out} pins over both corners).\n")
    rows = []
    for corner in CORNERS:
        count = str(len({row["net"] for row in wires[corner]}))
        for quantity, key in (("wire delay", "delay_ratio"), ("load slew", "slew_ratio")):
            ratios = [row[key] for row in wires[corner] if row[key] is not None]
            rows.append([corner, count, quantity] + ratio_summary(ratios))
    headers = ["corner", "nets", "quantity", "load pins", "median", "worst", f"outside +-{RATIO_LIMIT:.0%}"]
    out.append(table(headers, rows, rst) + "\n")

    out.append(heading("Worst nets by wire delay ratio", section))
    worst = {}
    for corner in CORNERS:
        for row in wires[corner]:
            if row["delay_ratio"] is not None and (
                    row["net"] not in worst or spread(row["delay_ratio"]) > spread(worst[row["net"]]["delay_ratio"])):
                worst[row["net"]] = row
    ranked = sorted(worst.values(), key=lambda row: (-spread(row["delay_ratio"]), row["net"]))[:10]
    rows = [[row["net"], f"{row['length']:.0f}", row["corner"], row["load"], f"{row['delay'][0] * 1000:.2f}",
             f"{row['delay'][1] * 1000:.2f}", f"{row['delay_ratio']:.3f}", number(row["slew_ratio"], 3)]
            for row in ranked]
    headers = ["net", "length um", "corner", "load pin", "delay flow ps", "sign-off ps", "ratio", "slew ratio"]
    out.append(table(headers, rows, rst) + "\n")

    out.append(heading("Endpoints", section))
    out.append("The endpoints are sign-off's worst in functional mode, for setup at slow and hold at fast. A "
               "difference is the flow's slack minus sign-off's, and the worst slack is taken over every endpoint "
               "of each set. Figures in ns.\n")
    headers = ["corner", "check", "endpoints", "median diff", "worst diff", f"over {SLACK_LIMIT}",
               "worst slack flow", "sign-off", f"differ by > {SLACK_LIMIT}"]
    out.append(table(headers, endpoints, rst))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--sdc", help="constraints, by default constraints/DESIGN.sdc")
    parser.add_argument("--views", type=Path, help="folder of the hardened blocks' LEF and Liberty")
    for key in SETS:
        for corner in CORNERS:
            parser.add_argument(f"--{key}-{corner}", required=True, metavar="SPEF")
    parser.add_argument("--work", type=Path, default=Path("/tmp/corr"), help="scratch folder")
    parser.add_argument("--long", type=float, default=500.0, help="long-net threshold in um")
    parser.add_argument("--endpoints", type=int, default=100)
    parser.add_argument("--jobs", type=int, default=4, help="openroad sessions at once, one thread each")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    args = parser.parse_args()

    try:
        # inputs
        routing, cuts, vias = read_tech(TECH_LEF)
        level, masters, nets = read_def(args.def_file, vias)
        sdc = need(args.sdc or ROOT / f"constraints/{level}.sdc", "SDC")
        spefs = {(key, corner): need(getattr(args, f"{key}_{corner}"), "SPEF").resolve()
                 for key in SETS for corner in CORNERS}
        if shutil.which("openroad") is None:
            raise Failure("openroad is not on PATH")
        views = {corner: block_views(masters, corner, args.views) for corner in CORNERS}

        # parasitics
        long_nets = sorted(name for name, net in nets.items() if sum(net["length"].values()) > args.long)
        parsed = {path: read_spef(path) for path in set(spefs.values())}
        notes = []
        for path, (design, parasitics) in sorted(parsed.items()):
            foreign = [name for name in parasitics if name not in nets]
            if foreign:
                raise Failure(f"{path} holds {len(foreign)} nets that the DEF lacks, e.g. {foreign[0]}")
            absent = [name for name in long_nets if name not in parasitics]
            if absent:
                raise Failure(f"{path} has no parasitics for {len(absent)} long nets, e.g. {absent[0]}")
            if design != level:
                notes.append(f"Note that {path} names its design {design}, and the DEF {level}.")

        chosen, wire, via_count = fit_nets(nets, [spef for _, spef in parsed.values()])
        layers = [layer for layer in routing if wire[layer] > 0.002 * sum(wire.values())]
        fitted_cuts = [cut for cut in cuts if via_count[cut] > 100]
        fits = {key: layer_fit(nets, parsed[path][1], chosen, layers, fitted_cuts) for key, path in spefs.items()}
        totals = {}
        for corner in CORNERS:
            flow, signoff = parsed[spefs["flow", corner]][1], parsed[spefs["signoff", corner]][1]
            common = flow.keys() & signoff.keys()
            totals[corner] = [sum(flow[n][i] for n in common) / sum(signoff[n][i] for n in common) for i in (0, 1)]

        # timing sessions
        work = args.work / level
        work.mkdir(parents=True, exist_ok=True)
        net_list = work / "long_nets.txt"
        net_list.write_text("".join(name + "\n" for name in long_nets))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {}
            for (key, corner), spef in spefs.items():
                lefs, libs = views[corner]
                environment = {
                    "LEF_FILES": " ".join(map(str, lefs)), "LIB_FILES": " ".join(map(str, libs)),
                    "DEF_FILE": str(Path(args.def_file).resolve()), "SDC_FILE": str(sdc.resolve()),
                    "SPEF_FILE": str(spef), "NET_LIST": str(net_list),
                }
                jobs[key, corner] = pool.submit(run_session, work, f"{key}_{corner}", environment)
            sessions = {key: read_session(job.result()) for key, job in jobs.items()}

        wires = {corner: compare_wires(corner, sessions, nets, long_nets) for corner in CORNERS}
        endpoints = [compare_endpoints(corner, sessions, args.endpoints) for corner in CORNERS]
    except Failure as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    inputs = [[SETS[key], corner, str(path)] for (key, corner), path in spefs.items()]
    print(report(level, inputs, notes, fits, (chosen, wire, via_count), totals, wires, endpoints, args.long,
                 routing, args.rst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
