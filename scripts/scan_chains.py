#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and count the scan flops on each."""

import argparse
import re
import sys
from collections import defaultdict

# kit cells: a scan flop is an instance with a scan data pin
SCAN_DATA_PIN = "SCD"
FLOP_OUTPUTS = {"Q": False, "Q_N": True}

# buffers and inverters that may stand on a chain: name, input, output, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate\w*$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    # the top's gate ahead of each tile's scan input, whose other input is the scan enable;
    # repair may swap its two inputs
    (re.compile(r"sg13g2_and2_\d+$"), ("A", "B"), "X", False, re.compile(r"scan_gate")),
]

TOKEN = re.compile(
    r"""\\\S+                        # escaped identifier
      | \d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+   # based number
      | [A-Za-z_][A-Za-z0-9_$]*      # identifier
      | \d+                          # decimal
      | \S                           # punctuation
    """,
    re.VERBOSE,
)

CONSTANT = re.compile(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.aliases = []
        self.instances = []

    def bits(self, name):
        """Bits of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        while self.peek() is not None:
            if self.peek() == "module":
                yield self.module()
            else:
                self.take()

    def module(self):
        self.take("module")
        module = Module(self.name(self.take()))
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while self.peek() != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def header(self, module):
        self.take("(")
        direction = None
        width = None
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                direction = token
                width = None
            elif token in ("wire", "reg", "logic", "signed"):
                pass
            elif token == "[":
                width = self.range_rest()
            elif token == ",":
                pass
            else:
                name = self.name(token)
                if direction:
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
        self.take(")")

    def range_rest(self):
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def item(self, module):
        token = self.peek()
        if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            self.declaration(module)
        elif token == "assign":
            self.assign(module)
        elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
            raise NetlistError(f"'{token}' is not expected in a gate-level netlist ({module.name})")
        else:
            self.instance(module)

    def declaration(self, module):
        kind = self.take()
        width = None
        while self.peek() != ";":
            token = self.take()
            if token in ("wire", "reg", "logic", "signed"):
                continue
            if token == "[":
                width = self.range_rest()
            elif token == ",":
                continue
            elif token == "=":
                raise NetlistError(f"net initialiser in {module.name}")
            else:
                name = self.name(token)
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
                if width:
                    module.ranges[name] = width
                elif kind in ("supply0", "supply1"):
                    module.aliases.append((name, "'" + kind[-1]))
        self.take(";")

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = []
                    while True:
                        inner += self.expression(module)
                        if self.take() == "}":
                            break
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.take() == "}":
                    return bits
        match = CONSTANT.fullmatch(token)
        if match:
            return constant_bits(match)
        if re.fullmatch(r"\d+", token):
            return constant_bits(CONSTANT.fullmatch(f"32'd{token}"))
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["'0"] * len(left) + right)[-len(left):]
            module.aliases += list(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.name(self.take())
        if self.peek() == "[":
            raise NetlistError(f"instance array {name} in {module.name}")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"positional connection on {name} in {module.name}")
            pin = self.name(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(match):
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    radix = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if radix:
        bits = "".join(
            digit * radix if digit in "xz?" else format(int(digit, 16), f"0{radix}b") for digit in digits
        )
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


class Nets:
    """Union of bit names joined by assignments."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay roots so that a tied net reads as its constant
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second


class Chain:
    def __init__(self, start, end, flops, inverted):
        self.start = start
        self.end = end
        self.flops = flops
        self.inverted = inverted


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.traced = {}
        self.unchained = set()

    def port_bits(self, module, port):
        if port not in module.directions:
            raise NetlistError(f"{module.name} has no port {port}")
        return module.bits(port)

    def chains(self, name):
        """Chains of a module, keyed by the scan input bit they start from."""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        nets = Nets()
        for left, right in module.aliases:
            nets.join(left, right)

        loads = defaultdict(list)
        drivers = {}
        scan_flops = set()
        for cell, instance, pins in module.instances:
            connected = {pin: [nets.find(bit) for bit in bits] for pin, bits in pins.items()}
            if SCAN_DATA_PIN in connected and any(pin in connected for pin in FLOP_OUTPUTS):
                scan_flops.add(instance)
                loads[connected[SCAN_DATA_PIN][0]].append(("flop", instance, connected))
                continue
            for pattern, input_pin, output_pin, inverting, *named in PASS_CELLS:
                if named and not named[0].search(instance):
                    continue
                input_pins = (input_pin,) if isinstance(input_pin, str) else input_pin
                if pattern.match(cell) and output_pin in connected and all(pin in connected for pin in input_pins):
                    for pin in input_pins:
                        loads[connected[pin][0]].append(("pass", instance, (connected[output_pin][0], inverting)))
                    break
            else:
                if cell in self.modules:
                    inner = self.chains(cell)
                    inner_module = self.modules[cell]
                    for port, bits in pins.items():
                        declared = inner_module.bits(port)
                        for port_bit, net in zip(declared, [nets.find(bit) for bit in bits][-len(declared):]):
                            if port_bit in inner:
                                loads[net].append(("block", instance, (cell, port_bit, connected)))
                                scan_flops.add(f"{instance}/{port_bit}")
        for port_bit in self.port_bits(module, self.scan_out):
            drivers[nets.find(port_bit)] = port_bit

        chains = {}
        visited = {}
        for start in self.port_bits(module, self.scan_in):
            net = nets.find(start)
            if net.startswith("'"):
                continue
            flops = []
            inverted = False
            while True:
                steps = self.next_steps(net, loads, drivers, set())
                if len(steps) > 1:
                    names = ", ".join(sorted(step[1] for step in steps))
                    raise NetlistError(f"{module.name}: chain from {start} forks after {len(flops)} flops into {names}")
                if not steps:
                    raise NetlistError(f"{module.name}: chain from {start} ends after {len(flops)} flops on net {net}")
                kind, element, detail, flip = steps[0]
                inverted ^= flip
                if kind == "end":
                    chains[start] = Chain(start, element, flops, inverted)
                    break
                key = element if kind == "flop" else f"{element}/{detail[1]}"
                if key in visited:
                    raise NetlistError(f"{module.name}: chain from {start} meets {key} again, on the chain from {visited[key]}")
                visited[key] = start
                if kind == "flop":
                    flops.append(element)
                    net, flip = self.flop_output(element, detail, loads, drivers)
                    inverted ^= flip
                else:
                    cell, port_bit, connected = detail
                    inner = self.traced[cell][port_bit]
                    flops += [f"{element}/{flop}" for flop in inner.flops]
                    inverted ^= inner.inverted
                    port = inner.end.split("[")[0]
                    declared = self.modules[cell].bits(port)
                    bits = connected.get(port, [])
                    if len(bits) != len(declared):
                        raise NetlistError(f"{module.name}: {element}.{port} is not fully connected")
                    net = bits[declared.index(inner.end)]

        loose = sorted(scan_flops - set(visited) - self.unchained)
        listed = sorted(self.unchained & set(visited))
        if listed:
            raise NetlistError(f"{module.name}: {len(listed)} flops listed as off the chains lie on one ({listed[0]} ...)")
        if loose:
            shown = ", ".join(loose[:5])
            raise NetlistError(f"{module.name}: {len(loose)} scan flops or block chains lie on no chain ({shown} ...)")
        self.traced[name] = chains
        return chains

    def next_steps(self, net, loads, drivers, seen):
        """Chain elements that a net reaches, through buffers and inverters."""
        if net in seen:
            return []
        seen.add(net)
        steps = []
        if net in drivers:
            steps.append(("end", drivers[net], None, False))
        for kind, instance, detail in loads.get(net, []):
            if kind == "pass":
                output, inverting = detail
                for step in self.next_steps(output, loads, drivers, seen):
                    steps.append(step[:3] + (step[3] ^ inverting,))
            else:
                steps.append((kind, instance, detail, False))
        return steps

    def flop_output(self, instance, connected, loads, drivers):
        """The output that carries the chain on, with its inversion."""
        outputs = [(connected[pin][0], flip) for pin, flip in FLOP_OUTPUTS.items() if connected.get(pin)]
        if len(outputs) > 1:
            onward = [output for output in outputs if self.next_steps(output[0], loads, drivers, set())]
            if len(onward) > 1:
                raise NetlistError(f"both outputs of {instance} lead on")
            outputs = onward or outputs
        return outputs[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--svh", help="write the chain lengths as SystemVerilog parameters")
    parser.add_argument("--order", help="write each chain's flops, scan input first")
    parser.add_argument("--unchained", default="",
                        help="scan flops of the top that an ECO used and left off the chains, untested in shift, "
                             "separated by commas")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as netlist:
            for module in Parser(netlist.read()).modules():
                # a stub with no cells never replaces a full definition
                if module.instances or module.name not in modules:
                    modules[module.name] = module
    if arguments.top not in modules:
        sys.exit(f"error: no module {arguments.top} in the netlists")

    tracer = Tracer(modules, arguments.scan_in, arguments.scan_out)
    unchained = sorted(filter(None, arguments.unchained.split(",")))
    tracer.unchained = set(unchained)
    try:
        chains = tracer.chains(arguments.top)
        inputs = modules[arguments.top].bits(arguments.scan_in)[::-1]
    except NetlistError as error:
        sys.exit(f"error: {error}")

    missing = [bit for bit in inputs if bit not in chains]
    if missing:
        sys.exit(f"error: no chain starts at {', '.join(missing)}")

    # A chain that ends on another chain's output is reported and left to the simulation.
    total = 0
    lengths = []
    for index, start in enumerate(inputs):
        chain = chains[start]
        expected = f"{arguments.scan_out}[{index}]"
        note = "" if chain.end == expected else f"  (ends on {chain.end}, not {expected})"
        print(f"chain {index}: {start} -> {chain.end}, {len(chain.flops)} flops{' inverted' if chain.inverted else ''}{note}")
        total += len(chain.flops)
        lengths.append(len(chain.flops))
    print(f"{arguments.top}: {len(inputs)} chains, {total} scan flops, longest {max(lengths)}")
    if unchained:
        print(f"{arguments.top}: {len(unchained)} flops off the chains, untested in shift: {', '.join(unchained)}")

    if arguments.svh:
        with open(arguments.svh, "w") as svh:
            svh.write(f"localparam int CHAIN_COUNT = {len(inputs)};\n")
            svh.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
            inverted = ", ".join("1'b1" if chains[start].inverted else "1'b0" for start in inputs)
            svh.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
    if arguments.order:
        with open(arguments.order, "w") as order:
            for index, start in enumerate(inputs):
                for flop in chains[start].flops:
                    order.write(f"{index} {flop}\n")


if __name__ == "__main__":
    main()
