#!/usr/bin/env python3
"""Lists the reset registers of the top's netlist and writes the testbench's force include."""

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|dfsbp|dfsbpq|sdfsbp|sdfsbpq)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
CONSTANT = re.compile(r"^\d*'[bh][01]$")

# groups by instance prefix, first match wins
GROUPS = [
    ("table_port", re.compile(r"^u_\w+\.u_\w+_port\.")),
    ("regs", re.compile(r"^u_apb\.u_regs\.")),
    ("bridge", re.compile(r"^u_apb\.")),
    ("feeder", re.compile(r"^u_feeder\.")),
    ("sequencer", re.compile(r"^u_sequencer\.")),
    ("learner", re.compile(r"^u_learner\.")),
]

# The simulator joins a cell's input port with the net outside it, so a force on RESET_B would clear
# the whole reset tree. The force goes to the cell model's own clear net behind the pin instead.
CLEAR = {"RESET_B": ("int_fwire_r", "1'b1"), "SET_B": ("int_fwire_s", "1'b1")}

RESET_SYNCS = {"u_rst_core_sync": "core", "u_rst_apb_sync": "apb"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    end = text.find("\nendmodule", start.start())
    body = text[start.end():end]
    cells = []
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("module", "wire", "input", "output", "assign"):
            continue
        cells.append((kind, name, dict((pin, net) for pin, net in PIN.findall(pins.strip()))))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="arauca_wfg")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--include", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist, args.top)
    drivers = {}
    for kind, name, pins in cells:
        for pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO"):
            if pin in pins:
                drivers[pins[pin]] = (kind, name, pins)

    # Domain of a reset net, traced back through buffers and the scan multiplexer to the flop of
    # its synchronizer. The port itself only feeds the synchronizers and the scan path.
    def domain_of(net, seen=None):
        seen = seen or set()
        if net in seen:
            return None
        seen.add(net)
        if net in ("rst_core_n", "rst_apb_n"):
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        kind, name, pins = driver
        if FLOP.match(kind):
            for sync, domain in RESET_SYNCS.items():
                if plain(name).startswith(sync + "."):
                    return domain
            return None
        for pin, source in pins.items():
            if pin in ("X", "Y"):
                continue
            found = domain_of(source, seen)
            if found:
                return found
        return None

    registers = []
    untraced = []
    held = []
    for kind, name, pins in cells:
        if not FLOP.match(kind):
            continue
        pin = "RESET_B" if "RESET_B" in pins else "SET_B"
        net = pins.get(pin)
        if net is None:
            sys.exit(f"{name}: flop {kind} without RESET_B or SET_B")
        if CONSTANT.match(net) or (net in drivers and drivers[net][0].startswith("sg13g2_tie")):
            held.append(plain(name))
            continue
        register = plain(name)
        if any(register.startswith(sync + ".") for sync in RESET_SYNCS):
            continue
        domain = domain_of(net)
        if domain is None:
            untraced.append(register)
            continue
        group = next((group for group, pattern in GROUPS if pattern.match(register)), "other")
        registers.append((register, pin, domain, group))

    if untraced:
        sys.exit(f"{len(untraced)} reset pins lead to neither synchronizer, first {untraced[0]}")
    if not registers:
        sys.exit(f"{args.netlist}: no register with a reset")

    with open(args.list, "w") as listing:
        for register, pin, domain, group in registers:
            listing.write(f"{register} {pin} {domain} {group}\n")

    # One case entry per register. An escaped name ends at white space, so the pin follows a space.
    with open(args.include, "w") as include:
        include.write(f"localparam int SKEW_REGISTERS = {len(registers)};\n\n")
        include.write("string skew_name [SKEW_REGISTERS] = '{\n")
        include.write(",\n".join('  "%s"' % register.replace("\\", "\\\\") for register, _, _, _ in registers))
        include.write("\n};\n\n")
        include.write("string skew_domain [SKEW_REGISTERS] = '{\n")
        include.write(",\n".join('  "%s"' % domain for _, _, domain, _ in registers))
        include.write("\n};\n\n")
        include.write("string skew_group [SKEW_REGISTERS] = '{\n")
        include.write(",\n".join('  "%s"' % group for _, _, _, group in registers))
        include.write("\n};\n\n")
        # registers whose reset pin is tied, which a named set may list but no reset can clear
        include.write("string held_name [$]")
        if held:
            include.write(" = '{\n")
            include.write(",\n".join('  "%s"' % register.replace("\\", "\\\\") for register in held))
            include.write("\n}")
        include.write(";\n\n")
        for action in ("force", "release"):
            include.write(f"task automatic skew_{action}(int index);\n  case (index)\n")
            for index, (register, pin, _, _) in enumerate(registers):
                target = f"{args.dut}.\\{register} .{CLEAR[pin][0]}"
                statement = f"force {target} = {CLEAR[pin][1]};" if action == "force" else f"release {target};"
                include.write(f"    {index}: {statement}\n")
            include.write("    default: $fatal(1, \"no register %0d\", index);\n  endcase\nendtask\n\n")

    counts = {}
    for _, _, domain, group in registers:
        counts[(domain, group)] = counts.get((domain, group), 0) + 1
    print(f"{len(registers)} registers with a reset, {len(held)} tied")
    for (domain, group), count in sorted(counts.items()):
        print(f"  {domain:5s} {group:11s} {count}")


if __name__ == "__main__":
    main()
