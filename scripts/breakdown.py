#!/usr/bin/env python3
"""Placed cells by cause, and power at the workload by group, for one routed level."""

import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict


class Fault(Exception):
    pass


# masters from LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    master = masters.setdefault(name, {'area': 0.0, 'class': '', 'pins': {}})
                elif master is None:
                    continue
                elif words[0] == 'SIZE' and pin is None:
                    master['area'] = float(words[1]) * float(words[3])
                elif words[0] == 'CLASS' and pin is None:
                    master['class'] = ' '.join(word for word in words[1:] if word != ';')
                elif words[0] == 'PIN':
                    pin = words[1]
                    master['pins'][pin] = ''
                elif words[0] == 'DIRECTION' and pin is not None:
                    master['pins'][pin] = words[1].lower()
                elif words[0] == 'END' and words[1:] == [pin]:
                    pin = None
                elif words[0] == 'END' and words[1:] == [name]:
                    name = master = None
    return masters


# cells from Liberty
def read_liberty(paths):
    cells = {}
    fanout = None
    for path in paths:
        groups = []
        cell = pin = None
        with open(path) as file:
            for line in file:
                text = line.strip()
                group = re.match(r'(\w+)\s*\((.*)\)\s*\{$', text)
                if group:
                    kind, name = group.group(1), group.group(2).strip(' "')
                    groups.append(kind)
                    if groups == ['library', 'cell']:
                        cell = cells.setdefault(name, {'pins': {}, 'sequential': False, 'asynchronous': set()})
                    elif groups == ['library', 'cell', 'pin']:
                        pin = cell['pins'].setdefault(name, {})
                    elif groups[1:] in (['cell', 'ff'], ['cell', 'latch']):
                        cell['sequential'] = True
                    continue
                if text.startswith('}'):
                    groups.pop()
                    continue
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;', text)
                if not attribute:
                    continue
                key, value = attribute.groups()
                if groups == ['library'] and key == 'default_max_fanout':
                    fanout = int(float(value))
                elif groups == ['library', 'cell']:
                    cell[key] = value
                elif groups == ['library', 'cell', 'pin']:
                    pin[key] = value
                elif groups[1:] in (['cell', 'ff'], ['cell', 'latch']) and key in ('clear', 'preset'):
                    cell['asynchronous'] |= set(re.findall(r'\w+', value))
    return cells, fanout


# components, ports and nets from DEF
def read_def(path):
    design = None
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DESIGN' and section is None:
                design = words[1]
            if words[0] in ('COMPONENTS', 'PINS', 'NETS') and section is None:
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ''.join(statement).replace('\\', '')
            statement = []
            if section == 'COMPONENTS':
                fields = text.split()
                status = re.search(r'\+\s*(PLACED|FIXED|COVER|UNPLACED)', text)
                components[fields[1]] = (fields[2], status.group(1) if status else 'UNPLACED')
            elif section == 'PINS':
                direction = re.search(r'\+\s*DIRECTION\s+(\w+)', text)
                ports[text.split()[1]] = direction.group(1).lower() if direction else ''
            else:
                pins = re.split(r'\s\+\s', text, maxsplit=1)[0]
                nets[pins.split()[1]] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', pins)
    return design, components, ports, nets


# masters from the netlist
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    found = re.findall(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(', text, re.M)
    return {name.lstrip('\\'): master for master, name in found if master != 'module'}


# power per instance in W
def read_power(path):
    rows = {}
    with open(path, newline='') as file:
        table = csv.reader(file, delimiter='\t')
        header = next(table, None)
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise Fault(f'{path}: unexpected header {header}')
        for number, row in enumerate(table, 2):
            if len(row) != 6:
                raise Fault(f'{path}:{number}: {len(row)} fields')
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise Fault(f'{path}:{number}: a value is not a number')
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
                raise Fault(f'{path}:{number}: parts do not add up to the total')
            rows[row[0]] = (row[1], values)
    return rows


# The least tree has ceil(N / limit^k) buffers at level k, up to a single root buffer.
def forced(sinks, limit):
    buffers = levels = 0
    while sinks > 1:
        sinks = math.ceil(sinks / limit)
        buffers += sinks
        levels += 1
    return buffers, levels


def origin(name):
    if re.search(r'\.scan_gate_', name):
        return 'scan_gate'
    if re.fullmatch(r'_\d+_', name) or name.startswith('u_') or '$' in name:
        return 'synthesis'
    prefix = re.match(r'(clkbuf|block_diode|ANTENNA|FILLER|spare|rebuffer|remap|hold|max_length|load_slew|'
                      r'fanout|max_cap|input|output|branch|split)', name)
    return prefix.group(1) if prefix else 'unknown'


class Design:
    def __init__(self, args):
        self.masters = read_lef(args.lef)
        self.cells, self.fanout_limit = read_liberty(args.liberty)
        if args.fanout_limit:
            self.fanout_limit = args.fanout_limit
        if not self.fanout_limit:
            raise Fault('no default_max_fanout in the Liberty files, give --fanout-limit')
        design, self.components, self.ports, nets = read_def(args.def_file)
        if design != args.level:
            raise Fault(f'{args.def_file} holds {design}, not {args.level}')
        for name, (master, status) in self.components.items():
            if master not in self.masters:
                raise Fault(f'{name}: master {master} is in no LEF')
            if status == 'UNPLACED':
                raise Fault(f'{name} is not placed')
        netlist = read_netlist(args.netlist)
        differ = set(netlist.items()) ^ set((name, master) for name, (master, _) in self.components.items())
        if differ:
            raise Fault(f'netlist and DEF differ in {len(differ)} instances, such as {sorted(differ)[0]}')

        # connectivity
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == 'PIN':
                    node = ('PIN', pin)
                    direction = 'output' if self.ports.get(pin) == 'input' else 'input'
                else:
                    node = (inst, pin)
                    direction = self.direction(inst, pin)
                self.net_of[node] = net
                if direction == 'output':
                    if net in self.driver:
                        raise Fault(f'net {net} has two drivers')
                    self.driver[net] = node
                elif direction == 'input':
                    self.loads[net].append(node)
        self.root_memo = {}
        self.leaf_memo = {}

    def direction(self, inst, pin):
        master = self.components[inst][0]
        cell = self.cells.get(master)
        if cell and pin in cell['pins']:
            return cell['pins'][pin].get('direction', '')
        return self.masters[master]['pins'].get(pin, '')

    # kinds of master
    def liberty(self, inst):
        return self.cells.get(self.components[inst][0])

    def function(self, inst):
        cell = self.liberty(inst)
        if not cell:
            return None, [], []
        inputs = [pin for pin, data in cell['pins'].items() if data.get('direction') == 'input']
        outputs = [pin for pin, data in cell['pins'].items() if data.get('direction') == 'output']
        function = None
        if len(outputs) == 1:
            function = re.sub(r'\((\w+)\)', r'\1', cell['pins'][outputs[0]].get('function', '').replace(' ', ''))
        return function, inputs, outputs

    # buffer or inverter
    def passes(self, inst):
        if inst == 'PIN':
            return False
        function, inputs, _ = self.function(inst)
        return len(inputs) == 1 and function in (inputs[0], f'!{inputs[0]}', f"{inputs[0]}'")

    def is_gate(self, inst):
        cell = self.liberty(inst)
        return bool(cell and 'clock_gating_integrated_cell' in cell)

    def is_register(self, inst):
        cell = self.liberty(inst)
        return bool(cell and cell['sequential'] and not self.is_gate(inst))

    def is_block(self, inst):
        return self.masters[self.components[inst][0]]['class'].startswith('BLOCK')

    def is_sram(self, inst):
        return self.is_block(inst) and self.components[inst][0].startswith('RM_')

    def output_net(self, inst):
        for pin in self.function(inst)[2]:
            if (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def input_net(self, inst):
        for pin in self.function(inst)[1]:
            if (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    # driver behind buffers and inverters
    def root(self, net):
        chain = []
        while net is not None and net not in self.root_memo:
            chain.append(net)
            node = self.driver.get(net)
            if node is None or node[0] == 'PIN' or not self.passes(node[0]):
                self.root_memo[net] = node
                break
            net = self.input_net(node[0])
        found = self.root_memo.get(net)
        for step in chain:
            self.root_memo[step] = found
        return found

    # loads past buffers and inverters
    def leaves(self, net):
        if net is None:
            return []
        if net not in self.leaf_memo:
            found = []
            for inst, pin in self.loads.get(net, []):
                if inst != 'PIN' and self.passes(inst):
                    found += self.leaves(self.output_net(inst))
                else:
                    found.append((inst, pin))
            self.leaf_memo[net] = found
        return self.leaf_memo[net]

    def pin_kind(self, node):
        return 'port' if node[0] == 'PIN' else self.kind(node[0])

    def kind(self, inst):
        if self.is_sram(inst):
            return 'sram'
        if self.is_block(inst):
            return 'block'
        if self.is_register(inst):
            return 'register'
        if self.is_gate(inst):
            return 'gate'
        function, inputs, outputs = self.function(inst)
        if not inputs and outputs and function in ('0', '1'):
            return 'tie'
        if not outputs:
            return 'diode'
        return 'logic'

    # clock trees by port
    def clock_trees(self):
        ports = set()
        for inst in self.components:
            cell = self.liberty(inst)
            if not cell or not (cell['sequential'] or self.is_block(inst)):
                continue
            for pin, data in cell['pins'].items():
                if data.get('clock') == 'true' and (inst, pin) in self.net_of:
                    ports.add(self.clock_port(self.net_of[(inst, pin)]))
        ports.discard(None)
        return {port: self.tree(self.net_of[('PIN', port)], through_gates=True) for port in sorted(ports)}

    def clock_port(self, net):
        node = self.root(net)
        while node and node[0] != 'PIN' and self.is_gate(node[0]):
            clock = [pin for pin, data in self.liberty(node[0])['pins'].items() if data.get('clock') == 'true']
            node = self.root(self.net_of.get((node[0], clock[0]))) if clock else None
        return node[1] if node and node[0] == 'PIN' else None

    # buffers below a net, and sinks with their depth
    def tree(self, net, through_gates=False):
        cells, sinks, gates = set(), [], set()
        stack = [(net, 0)]
        while stack:
            net, level = stack.pop()
            for inst, pin in self.loads.get(net, []):
                if inst != 'PIN' and self.passes(inst):
                    cells.add(inst)
                    stack.append((self.output_net(inst), level + 1))
                elif through_gates and inst != 'PIN' and self.is_gate(inst) \
                        and self.liberty(inst)['pins'][pin].get('clock') == 'true':
                    gates.add(inst)
                    stack.append((self.output_net(inst), level))
                elif self.pin_kind((inst, pin)) != 'diode':
                    sinks.append(((inst, pin), level))
        return {'cells': cells, 'sinks': sinks, 'gates': gates}

    # reset trees by domain
    # A domain's tree starts at its reset port, at its synchronizer's flops and at the mux that lets
    # the port past the synchronizer under scan_mode, which is found as a cell fed by both.
    def reset_trees(self, scan_mode):
        found = {}
        for port, direction in sorted(self.ports.items()):
            domain = re.fullmatch(r'rst_(\w+?)(_n)?', port)
            if direction != 'input' or not domain:
                continue
            domain = domain.group(1)
            roots = {('PIN', port)}
            roots |= {(inst, 'Q') for inst in self.components
                      if inst.startswith(f'u_rst_{domain}_sync.') and self.is_register(inst)}
            for inst in self.components:
                if self.passes(inst) or self.kind(inst) != 'logic':
                    continue
                sources = {self.root(self.net_of.get((inst, pin))) for pin in self.function(inst)[1]}
                if ('PIN', scan_mode) in sources and sources & roots:
                    roots.add((inst, self.function(inst)[2][0]))
            tree = {'cells': set(), 'sinks': [], 'gates': set(), 'roots': roots}
            for node in roots:
                part = self.tree(self.net_of.get(node))
                tree['cells'] |= part['cells']
                tree['sinks'] += part['sinks']
            found[domain] = tree
        return found

    def is_reset_pin(self, node):
        inst, pin = node
        if inst == 'PIN':
            return False
        if self.is_block(inst):
            return pin.startswith('rst')
        cell = self.liberty(inst)
        return bool(cell and pin in cell['asynchronous'])

    # endpoint in front of which a hold buffer stands
    def hold_class(self, inst):
        found = set()
        for inst, pin in self.leaves(self.output_net(inst)):
            kind = self.pin_kind((inst, pin))
            if kind == 'sram':
                found.add('SRAM pins')
            elif kind == 'port':
                found.add('sample outputs' if pin.startswith('smp') else 'other ports')
            elif kind == 'block':
                found.add('tile input pins')
            elif kind == 'register':
                data = self.liberty(inst)['pins'][pin].get('nextstate_type')
                found.add({'data': 'flop D pins', 'scan_in': 'scan SD pins'}.get(data, 'other flop pins'))
            elif kind != 'diode':
                found.add('logic inputs')
        return next((name for name in HOLD_ORDER if name in found), 'no load')

    # net class of a timing buffer
    def net_class(self, inst):
        root = self.root(self.input_net(inst))
        source = self.pin_kind(root) if root else 'none'
        sinks = {self.pin_kind(node) for node in self.leaves(self.output_net(inst))}
        if 'sram' in sinks:
            return 'into SRAM pins'
        if source == 'sram':
            return 'out of SRAM pins'
        if 'block' in sinks:
            return 'into tile pins'
        if source == 'block':
            return 'out of tile pins'
        if source == 'port':
            return 'from input ports'
        if 'port' in sinks:
            return 'to output ports'
        if source == 'tie':
            return 'behind tie cells'
        if source in ('register', 'logic'):
            return 'register to register'
        return 'other'

    def classify(self, trees):
        classes = {}
        for inst, (master, _) in self.components.items():
            name_origin = origin(inst)
            kind = self.kind(inst)
            if self.masters[master]['class'] == 'CORE SPACER':
                continue
            if name_origin == 'spare':
                found = ('Spare cells', '')
            elif kind == 'sram':
                found = ('SRAMs', '')
            elif kind == 'block':
                found = ('Tiles', '')
            elif kind == 'diode':
                sub = {'block_diode': 'at block pins', 'ANTENNA': 'antenna repair'}.get(name_origin)
                found = ('Diodes', sub) if sub else None
            elif kind == 'tie':
                loads = {self.pin_kind(node) for node in self.loads.get(self.output_net(inst), [])}
                found = ('Tie cells', 'at SRAM pins' if loads == {'sram'} else 'other')
            elif kind == 'register':
                found = ('Registers', '')
            elif kind == 'gate':
                found = ('Clock gates', '')
            # A port, hold or repair buffer inside a clock, scan-enable or reset tree counts with the tree.
            elif inst in trees:
                found = trees[inst]
            elif self.passes(inst):
                if name_origin == 'hold':
                    found = ('Hold buffers', self.hold_class(inst))
                elif name_origin in ('input', 'output'):
                    found = ('Port buffers', name_origin)
                elif name_origin in ('load_slew', 'max_length', 'max_cap', 'fanout'):
                    found = ('Slew and length repair', name_origin)
                elif name_origin in ('rebuffer', 'split', 'branch'):
                    found = ('Timing buffers', self.net_class(inst))
                elif name_origin in ('synthesis', 'remap'):
                    found = ('Logic', '')
                else:
                    found = None
            elif name_origin in ('synthesis', 'remap'):
                found = ('Logic', '')
            elif name_origin == 'scan_gate':
                found = ('Scan gates', '')
            else:
                found = None
            classes[inst] = found
        return classes

    def in_unit(self, node, members):
        inst, pin = node
        if inst == 'PIN':
            return False
        return inst in members or (self.is_sram(inst) and pin.startswith('A_BIST_'))

    # unit by exclusive fan-out
    # A cell joins when every load of its outputs, diodes aside, is one of the unit's registers or clock
    # gates, an SRAM's A_BIST_ pin or a cell that joined before. Joining repeats until nothing changes,
    # so buffers and logic of any origin that serve the unit alone count with it.
    def unit(self, seeds):
        members = set(seeds)
        nets = [net for (inst, pin), net in self.net_of.items() if self.in_unit((inst, pin), members)]
        while nets:
            node = self.driver.get(nets.pop())
            if node is None or node[0] == 'PIN' or node[0] in members:
                continue
            inst = node[0]
            if self.kind(inst) != 'logic':
                continue
            loads = [load for pin in self.function(inst)[2] if (inst, pin) in self.net_of
                     for load in self.loads.get(self.net_of[(inst, pin)], []) if self.pin_kind(load) != 'diode']
            if not loads or not all(self.in_unit(load, members) for load in loads):
                continue
            members.add(inst)
            nets += [self.net_of[(inst, pin)] for pin in self.function(inst)[1] if (inst, pin) in self.net_of]
        return members


HOLD_ORDER = ['SRAM pins', 'sample outputs', 'flop D pins', 'scan SD pins', 'tile input pins', 'other ports',
              'other flop pins', 'logic inputs']
CELL_ORDER = ['Logic', 'Scan gates', 'Registers', 'Clock gates', 'Clock tree buffers', 'Scan-enable tree',
              'Reset tree', 'Timing buffers', 'Hold buffers', 'Slew and length repair', 'Port buffers',
              'Diodes', 'Spare cells', 'Tie cells', 'SRAMs', 'Tiles']
SUB_ORDER = ['into SRAM pins', 'out of SRAM pins', 'into tile pins', 'out of tile pins', 'from input ports',
             'to output ports', 'behind tie cells', 'register to register'] + HOLD_ORDER \
    + ['load_slew', 'max_length', 'max_cap', 'fanout', 'input', 'output']
UNIT_ORDER = ['Registers', 'Clock gates', 'Logic', 'Buffers']
POWER_ORDER = ['Clock tree', 'Registers', 'Logic', 'Scan gates', 'Timing buffers', 'Hold buffers',
               'Slew and length repair', 'Scan-enable tree', 'Reset tree', 'Port buffers', 'SRAMs', 'Tiles',
               'Tie cells', 'Diodes', 'Spare cells', 'Fill']


def ordered(totals, order):
    rows = []
    for group in order:
        subs = sorted((key for key in totals if key[0] == group),
                      key=lambda key: (SUB_ORDER.index(key[1]) if key[1] in SUB_ORDER else len(SUB_ORDER), key[1]))
        if not subs:
            continue
        whole = [sum(totals[key][column] for key in subs) for column in range(len(totals[subs[0]]))]
        rows.append((group, False, whole))
        if subs != [(group, '')]:
            rows += [(sub, True, totals[(group, sub)]) for _, sub in subs]
    return rows


def milliwatts(value):
    text = f'{value:.3f}'
    return '0.000' if text == '-0.000' else text


def render(title, header, rows, rst):
    cells = [[name if not sub else ('  ' + name if not rst else '... ' + name)] + values
             for name, sub, values in rows]
    widths = [max(len(str(line[column])) for line in [header] + cells) for column in range(len(header))]

    def line(values):
        return '  '.join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(values, widths))).rstrip()

    rule = '  '.join('=' * width for width in widths)
    out = [title, '=' * len(title), ''] if rst else [title, '']
    if rst:
        out += [rule, line(header), rule] + [line(values) for values in cells] + [rule, '']
    else:
        out += [line(header), '-' * len(rule)] + [line(values) for values in cells] + ['']
    return '\n'.join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--power', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--fanout-limit', type=int)
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--scan-mode', default='scan_mode')
    parser.add_argument('--rst', action='store_true', help='reStructuredText tables')
    parser.add_argument('--unit', metavar='NAME=PATTERN,...',
                        help="cells and power of one unit, found from its registers' and clock gates' names")
    args = parser.parse_args()
    if args.unit:
        unit_name, _, listed = args.unit.partition('=')
        patterns = [pattern.strip() for pattern in listed.split(',') if pattern.strip()]
        if not unit_name.strip() or not patterns:
            parser.error('--unit takes NAME=PATTERN[,PATTERN...]')
        unit_name = unit_name.strip()

    design = Design(args)
    limit = design.fanout_limit

    # trees
    trees = {}
    figures = []
    notes = []
    for port, tree in design.clock_trees().items():
        trees.update((inst, ('Clock tree buffers', port)) for inst in tree['cells'])
        figures.append((f'Clock {port}', tree, tree['sinks']))
    if ('PIN', args.scan_enable) in design.net_of:
        tree = design.tree(design.net_of[('PIN', args.scan_enable)])
        trees.update((inst, ('Scan-enable tree', '')) for inst in tree['cells'])
        figures.append((f'Scan enable {args.scan_enable}', tree, tree['sinks']))
    for domain, tree in design.reset_trees(args.scan_mode).items():
        trees.update((inst, ('Reset tree', domain)) for inst in tree['cells'])
        pins = [(node, level) for node, level in tree['sinks'] if design.is_reset_pin(node)]
        figures.append((f'Reset {domain}', tree, pins))
        if len(pins) < len(tree['sinks']):
            notes.append(f'Reset {domain}: {len(tree["sinks"]) - len(pins)} loads besides reset pins '
                         f'(synchronizer and bypass inputs, scan data) are left out of its sinks.')

    # cells by cause
    classes = design.classify(trees)
    missing = sorted(inst for inst, found in classes.items() if found is None)
    if missing:
        raise Fault(f'{len(missing)} cells unclassified, such as {", ".join(missing[:5])}')
    counts = defaultdict(lambda: [0, 0.0])
    for inst, found in classes.items():
        counts[found][0] += 1
        counts[found][1] += design.masters[design.components[inst][0]]['area']
    fill = {inst for inst, (master, _) in design.components.items()
            if design.masters[master]['class'] == 'CORE SPACER'}
    placed = len(design.components) - len(fill)
    placed_area = sum(design.masters[master]['area'] for inst, (master, _) in design.components.items()
                      if inst not in fill)
    rows = ordered(counts, CELL_ORDER)
    if sum(values[0] for _, sub, values in rows if not sub) != placed or len(classes) != placed:
        raise Fault('the rows do not add up to the placed cells')
    if not math.isclose(sum(values[1] for _, sub, values in rows if not sub), placed_area, rel_tol=1e-9):
        raise Fault('the rows do not add up to the placed area')
    fill_area = sum(design.masters[design.components[inst][0]]['area'] for inst in fill)
    table = [(name, sub, [count, f'{area:.1f}', f'{100 * area / placed_area:.1f}'])
             for name, sub, (count, area) in rows]
    table += [('Total placed', False, [placed, f'{placed_area:.1f}', '100.0']),
              ('Fill (not counted)', False, [len(fill), f'{fill_area:.1f}', ''])]
    output = [render(f'{args.level}: placed cells by cause', ['Cells', 'Count', 'Area um2', 'Area %'],
                     table, args.rst)]

    # power by group
    power = read_power(args.power)
    if set(power) != set(design.components):
        extra = sorted(set(power) ^ set(design.components))
        raise Fault(f'{args.power} and the DEF differ in {len(extra)} instances, such as {extra[0]}')
    for inst, (cell, _) in power.items():
        if cell != design.components[inst][0]:
            raise Fault(f'{inst} is {cell} in {args.power} and {design.components[inst][0]} in the DEF')
    # The power file holds whole instances, so the internal power of the registers' clock pins
    # stays with the registers. The clock nets' switching power is the clock buffers'.
    groups = defaultdict(lambda: [0.0] * 4)
    for inst, (_, values) in power.items():
        group, sub = classes.get(inst, ('Fill', ''))
        if group in ('Clock gates', 'Clock tree buffers'):
            group, sub = 'Clock tree', f'buffers, {sub}' if sub else 'clock gates'
        elif group in ('SRAMs', 'Tiles'):
            sub = inst
        for column in range(4):
            groups[(group, sub)][column] += values[column] * 1e3
    rows = ordered(groups, POWER_ORDER)
    total = [sum(values[column] for _, sub, values in rows if not sub) for column in range(4)]
    listed = sum(values[3] for _, values in power.values()) * 1e3
    if not math.isclose(total[3], listed, rel_tol=1e-9, abs_tol=1e-12):
        raise Fault(f'groups add up to {total[3]} mW, the power file to {listed} mW')
    table = [(name, sub, [milliwatts(value) for value in values] + [f'{100 * values[3] / total[3]:.1f}'])
             for name, sub, values in rows]
    table.append(('Total', False, [milliwatts(value) for value in total] + ['100.0']))
    silent = sorted(inst for inst, (_, values) in power.items() if design.is_block(inst) and not any(values))
    if silent:
        notes.append(f'Zero power in the power file: {", ".join(silent)}.')
    output.append(render(f'{args.level}: power at the workload by group',
                         ['Group', 'Internal mW', 'Switching mW', 'Leakage mW', 'Total mW', '%'], table, args.rst))

    # one unit's cells and power
    if args.unit:
        seeds = set()
        for pattern in patterns:
            matched = [inst for inst in design.components
                       if fnmatch.fnmatchcase(inst, pattern) and design.kind(inst) in ('register', 'gate')]
            registers = sum(design.kind(inst) == 'register' for inst in matched)
            if not registers:
                raise Fault(f'--unit {unit_name}: {pattern} matches no register')
            gates = len(matched) - registers
            notes.append(f'{unit_name}: {pattern} matches {registers} registers and {gates} clock '
                         + ('gate.' if gates == 1 else 'gates.'))
            seeds.update(matched)
        sums = defaultdict(lambda: [0, 0.0] + [0.0] * 4)
        for inst in design.unit(seeds):
            kind = {'register': 'Registers', 'gate': 'Clock gates'}.get(design.kind(inst), 'Logic')
            sub = ''
            if kind == 'Logic' and design.passes(inst):
                group = classes[inst][0]
                kind, sub = 'Buffers', 'from synthesis' if group == 'Logic' else group.lower().replace(' buffers', '')
            row = sums[(kind, sub)]
            row[0] += 1
            row[1] += design.masters[design.components[inst][0]]['area']
            for column in range(4):
                row[2 + column] += power[inst][1][column] * 1e3
        rows = ordered(sums, UNIT_ORDER)
        whole = [sum(values[column] for _, sub, values in rows if not sub) for column in range(6)]

        def shares(values):
            return [values[0], f'{values[1]:.1f}', f'{100 * values[1] / placed_area:.1f}'] \
                + [milliwatts(value) for value in values[2:]] + [f'{100 * values[5] / total[3]:.1f}']

        table = [(name, sub, shares(values)) for name, sub, values in rows]
        table.append((f'Total {unit_name}', False, shares(whole)))
        output.append(render(f'{args.level}: {unit_name}, cells and power at the workload',
                             ['Cells', 'Count', 'Area um2', 'Area %', 'Internal mW', 'Switching mW',
                              'Leakage mW', 'Total mW', '%'], table, args.rst))

    # trees against the fanout limit
    table = []
    for name, tree, sinks in figures:
        least, levels = forced(len(sinks), limit)
        depth = max((level for _, level in sinks), default=0)
        table.append((name, False, [len(sinks), len(tree['cells']), len(tree['gates']), depth, least, levels]))
        made = Counter(origin(inst) for inst in tree['cells'])
        notes.append(f'{name}: buffers and inverters by origin: '
                     + ', '.join(f'{made[kind]} {kind}' for kind in sorted(made, key=lambda kind: (-made[kind], kind)))
                     + '.')
    output.append(render(f'{args.level}: trees against the fanout limit of {limit}',
                         ['Tree', 'Sinks', 'Buffers', 'Gates', 'Depth', 'Least buffers', 'Least depth'],
                         table, args.rst))
    output.append('\n'.join(('- ' if args.rst else '') + note for note in notes) + '\n')
    print('\n'.join(output))


if __name__ == '__main__':
    try:
        main()
    except (Fault, OSError) as error:
        print(f'breakdown: {error}', file=sys.stderr)
        sys.exit(1)
