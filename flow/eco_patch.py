#!/usr/bin/env python3
"""Netlist patch of a functional ECO, from the changed RTL's full synthesis.

Registers keep their names through synthesis and layout, and gate and net names do not carry
over. Each register's next state is compared by random simulation between the reference (the
changed RTL's synthesis) and the routed base. A register that is new, whose next state
differs, or whose reference logic reads a new register gets its cone from the reference.
Inside a copied cone, a net whose values the routed base also has is reused, and only the
rest is copied. Leaves are register outputs, input ports (taken after their input buffer),
macros and ties.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter

sys.setrecursionlimit(1000000)

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
LEF_MACRO = re.compile(r'^MACRO\s+(\S+)(.*?)^END\s+\1', re.S | re.M)
LEF_PIN = re.compile(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1', re.S | re.M)


def fail(message):
    print(f'eco patch: FAIL: {message}')
    sys.exit(1)


# An escaped name keeps its brackets escaped, as the layout database holds it.
def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read {path} ({error.strerror})')
        for macro, body in LEF_MACRO.findall(text):
            outputs[macro] = {pin for pin, pin_body in LEF_PIN.findall(body)
                              if re.search(r'DIRECTION\s+OUTPUT', pin_body)}
    if not outputs:
        fail('no cell in the LEF files')
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read {path} ({error.strerror})')
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in DECLARATION.findall(text):
            name = plain(name)
            bits = [name] if not high else [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == 'input' else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ('module', 'input', 'output', 'wire'):
                continue
            if master not in outputs:
                fail(f'{path}: cell {plain(name)} of unknown master {master}')
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith('{'):
                    bits = [plain(bit) for bit in net.strip('{} ').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f'{pin}[{index}]'] = bit
                elif net.strip():
                    pins[pin] = plain(net)
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        fail(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f'{path} holds no cells')
        self.output_pins = outputs
        self.signatures = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(('DFF', 'SDF')):
            return 'register'
        if master.startswith('ICG'):
            return 'gate'
        if master.startswith('TIE'):
            return 'tie'
        if master.startswith('fake'):
            return 'macro'
        return 'logic'

    def registers(self):
        return {name for name in self.cells if self.kind(name) == 'register'}


# A register whose reset value came to depend on other logic is inferred as another flop type,
# and synthesis names it by that type. It is the base's register under the name without the
# type when exactly one register of either netlist has that stem, and the reference's cell is
# renamed to the base's.
def match_renamed(reference, base):
    def stem(name):
        return re.sub(r'\$_[A-Z0-9_]+_$', '', name)

    base_registers = base.registers()
    reference_registers = reference.registers()
    base_stems = Counter(stem(name) for name in base_registers)
    reference_stems = Counter(stem(name) for name in reference_registers)
    base_by_stem = {stem(name): name for name in base_registers - reference_registers}
    renamed = {}
    for name in sorted(reference_registers - base_registers):
        key = stem(name)
        if key != name and key in base_by_stem and base_stems[key] == 1 and reference_stems[key] == 1:
            renamed[name] = base_by_stem[key]
    for old_name, new_name in renamed.items():
        master, pins = reference.cells.pop(old_name)
        reference.cells[new_name] = (master, pins)
        for pin, net in pins.items():
            if reference.driver.get(net) == (old_name, pin):
                reference.driver[net] = (new_name, pin)
            else:
                reference.loads[net] = [(new_name if cell == old_name else cell, load_pin)
                                        for cell, load_pin in reference.loads.get(net, [])]
    return renamed


# functions of the kit's cells from their Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        try:
            text = gzip.open(path, 'rt').read() if path.endswith('.gz') else open(path).read()
        except OSError as error:
            fail(f'cannot read {path} ({error.strerror})')
        for cell, body in re.findall(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)', text, re.S):
            pins = {}
            for pin, function in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', body, re.S):
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                if not re.fullmatch(r'[\w\s~&|()^]*', expression):
                    fail(f'{path}: cell {cell} pin {pin}: cannot read the function "{function}"')
                pins[pin] = compile(expression, f'{cell}/{pin}', 'eval')
            functions.setdefault(cell, {}).update(pins)
    return functions


# values of every net over random cycles
# Leaves get values from their names alone, so that the same register, port or macro output
# reads alike in both netlists. The cycles come in segments in which a leaf is 1 with
# probability 1/2, 1/4, 3/4, 1/8, 7/8, 1/16 and 15/16, since two syntheses of one RTL can
# differ where it leaves the value open, and only rare input patterns show that.
BIASES = ((1, 'and'), (2, 'and'), (2, 'or'), (3, 'and'), (3, 'or'), (4, 'and'), (4, 'or'))


class Simulation:
    def __init__(self, bits, functions):
        self.segment = bits
        self.bits = bits * len(BIASES)
        self.mask = (1 << self.bits) - 1
        self.functions = functions
        self.leaves = {}

    def stream(self, key):
        data = b''
        counter = 0
        while len(data) * 8 < self.segment:
            data += hashlib.sha256(f'{key}/{counter}'.encode()).digest()
            counter += 1
        return int.from_bytes(data, 'little') & ((1 << self.segment) - 1)

    def leaf(self, key):
        if key not in self.leaves:
            value = 0
            for index, (count, operation) in enumerate(BIASES):
                part = self.stream((key, index, 0))
                for draw in range(1, count):
                    other = self.stream((key, index, draw))
                    part = part & other if operation == 'and' else part | other
                value |= part << (index * self.segment)
            self.leaves[key] = value
        return self.leaves[key]

    def of_net(self, netlist, net):
        memo = netlist.signatures
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in netlist.driver:
                if current == 'scan_en':
                    memo[current] = 0
                elif current in netlist.inputs:
                    memo[current] = self.leaf(('port', current))
                else:
                    fail(f'{netlist.path}: net {current} has no driver')
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            kind = netlist.kind(cell)
            master, pins = netlist.cells[cell]
            if kind in ('register', 'macro', 'gate'):
                memo[current] = self.leaf((kind, cell, pin))
                stack.pop()
                continue
            if kind == 'tie':
                memo[current] = self.mask if master.startswith('TIEHI') else 0
                stack.pop()
                continue
            if master not in self.functions or pin not in self.functions[master]:
                fail(f'no Liberty function for {master} pin {pin}')
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if input_pin not in netlist.output_pins[master]}
            waiting = [input_net for input_net in inputs.values() if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {input_pin: memo[input_net] for input_pin, input_net in inputs.items()}
            memo[current] = eval(self.functions[master][pin], {}, values) & self.mask
            stack.pop()
        return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True, help="the changed RTL's synthesis")
    parser.add_argument('--base', required=True, help='netlist of the routed base database')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', required=True, help='prefix of new cell and net names')
    parser.add_argument('--bits', type=int, default=4096, help='random cycles in each segment of the comparison')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    outputs = read_lef_outputs(arguments.lef)
    reference = Netlist(arguments.reference, outputs)
    base = Netlist(arguments.base, outputs)
    simulation = Simulation(arguments.bits, read_functions(arguments.liberty))

    def value(netlist, name, pin):
        return simulation.of_net(netlist, netlist.cells[name][1][pin])

    renamed = match_renamed(reference, base)
    if renamed:
        print('eco patch: registers of another inferred type, matched to the base by name: ' +
              ' '.join(f'{old_name} as {new_name}' for old_name, new_name in renamed.items()))

    # registers new, changed and gone
    reference_registers = reference.registers()
    base_registers = base.registers()
    new = sorted(reference_registers - base_registers)
    gone = sorted(base_registers - reference_registers)
    kept = sorted(reference_registers & base_registers)

    # Clock gates are matched by their clock port and their enable's values.
    def clock_source(netlist, net):
        while net not in ('clk', 'clk_lite'):
            if net not in netlist.driver:
                fail(f'{netlist.path}: clock net {net} has no driver')
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            if netlist.kind(cell) == 'gate':
                return ('gate', cell)
            if not master.startswith('BUF'):
                fail(f'{netlist.path}: clock net {net} comes from {cell} ({master})')
            net = pins['A']
        return ('port', net)

    def gate_key(netlist, gate):
        pins = netlist.cells[gate][1]
        return (clock_source(netlist, pins['CLK']), simulation.of_net(netlist, pins['ENA']),
                simulation.of_net(netlist, pins['SE']))

    base_gates = {}
    for cell in base.cells:
        if base.kind(cell) == 'gate':
            base_gates.setdefault(gate_key(base, cell), []).append(cell)

    def root(netlist, source):
        return source[1] if source[0] == 'port' else clock_source(netlist, netlist.cells[source[1]][1]['CLK'])[1]

    # A register behind a clock gate that the base lacks is built without it, its enable
    # folded into its next state.
    def base_clock(name):
        source = clock_source(reference, reference.cells[name][1]['CLK'])
        if source[0] == 'gate':
            key = gate_key(reference, source[1])
            if key not in base_gates:
                return ('port', root(reference, source))
            source = ('gate', *sorted(base_gates[key]))
        return source

    def next_state(netlist, name):
        pins = netlist.cells[name][1]
        data = simulation.of_net(netlist, pins['D'])
        source = clock_source(netlist, pins['CLK'])
        if source[0] == 'port':
            return data
        enable = simulation.of_net(netlist, netlist.cells[source[1]][1]['ENA'])
        held = ~simulation.leaf(('register', name, 'QN')) & simulation.mask
        return (enable & data) | (~enable & held & simulation.mask)

    # A register whose reference logic reads a new register has changed, even where an enable
    # that is seldom on hides the change in random cycles.
    reads_new = {}
    new_set = set(new)

    def reads_new_register(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new:
                stack.pop()
                continue
            if current not in reference.driver:
                reads_new[current] = False
                stack.pop()
                continue
            cell, pin = reference.driver[current]
            kind = reference.kind(cell)
            if kind != 'logic':
                reads_new[current] = kind == 'register' and cell in new_set
                stack.pop()
                continue
            master, pins = reference.cells[cell]
            inputs = [input_net for input_pin, input_net in pins.items() if input_pin not in outputs[master]]
            waiting = [input_net for input_net in inputs if input_net not in reads_new]
            if waiting:
                stack.extend(waiting)
                continue
            reads_new[current] = any(reads_new[input_net] for input_net in inputs)
            stack.pop()
        return reads_new[net]

    changed = []
    for name in kept:
        source = clock_source(base, base.cells[name][1]['CLK'])
        wanted = base_clock(name)
        if source[0] != wanted[0] or source[1] not in wanted[1:]:
            if source[0] == 'gate' or root(base, source) != root(reference, clock_source(reference, reference.cells[name][1]['CLK'])):
                fail(f'{name} changes its clock, which the patch does not follow')
        if next_state(reference, name) != next_state(base, name) or \
                reads_new_register(reference.cells[name][1]['D']):
            changed.append(name)

    # nets of the routed base by their values
    # A net driven by logic, a register or an input buffer can serve a copied cone. Constant
    # values are left out, since a rare condition reads as constant over random cycles too.
    reusable = {}
    for net, (cell, pin) in sorted(base.driver.items(), key=lambda item: base.cells[item[1][0]][0].startswith('BUF')):
        kind = base.kind(cell)
        if kind not in ('logic', 'register') or net.startswith('clknet'):
            continue
        signature = simulation.of_net(base, net)
        if signature not in (0, simulation.mask):
            reusable.setdefault(signature, net)

    # input ports are taken after their input buffer
    port_nets = {}
    for port in reference.inputs:
        loads = base.loads.get(port, [])
        if len(loads) == 1 and base.cells[loads[0][0]][0].startswith('BUF'):
            port_nets[port] = base.cells[loads[0][0]][1]['Y']
        else:
            port_nets[port] = port

    lines = []
    copied_cells = []
    reused = set()
    mapped = {}

    def base_net(net):
        """The routed base's net for a reference net, copying its cone where needed."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            if current not in reference.driver:
                if current in reference.inputs:
                    mapped[current] = port_nets[current]
                    stack.pop()
                    continue
                fail(f'reference net {current} has no driver')
            cell, pin = reference.driver[current]
            kind = reference.kind(cell)
            if kind == 'register':
                mapped[current] = base.cells[cell][1][pin] if cell in base.cells else arguments.prefix + current
                stack.pop()
                continue
            if kind in ('macro', 'gate'):
                fail(f'reference net {current} comes from {cell}, a {kind}, which the patch does not copy')
            signature = simulation.of_net(reference, current)
            if kind == 'logic' and signature in reusable:
                mapped[current] = reusable[signature]
                reused.add(reusable[signature])
                stack.pop()
                continue
            master, pins = reference.cells[cell]
            waiting = [input_net for input_pin, input_net in pins.items()
                       if input_pin not in outputs[master] and input_net not in mapped]
            if waiting:
                stack.extend(waiting)
                continue
            new_name = arguments.prefix + cell
            copied_cells.append(new_name)
            lines.append(f'cell {new_name} {master}')
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_pin in outputs[master]:
                    new_net = arguments.prefix + cell_net
                    lines.append(f'net {new_net}')
                    lines.append(f'connect {new_name} {cell_pin} {new_net}')
                    mapped[cell_net] = new_net
                else:
                    lines.append(f'connect {new_name} {cell_pin} {mapped[cell_net]}')
            stack.pop()
        return mapped[net]

    # the next state of a register whose reference gate is not built
    def data_net(name):
        pins = reference.cells[name][1]
        source = clock_source(reference, pins['CLK'])
        if source[0] == 'port' or base_clock(name)[0] == 'gate':
            return base_net(pins['D'])
        enable = base_net(reference.cells[source[1]][1]['ENA'])
        data = base_net(pins['D'])
        held = base.cells[name][1]['QN'] if name in base.cells else arguments.prefix + pins['QN']
        stem = arguments.prefix + 'enable_' + re.sub(r'\W', '_', name.split('$')[0])
        for cell, master, connections in (
                (f'{stem}_n', 'INVx1_ASAP7_75t_R', {'A': enable, 'Y': f'{stem}_n_y'}),
                (f'{stem}_q', 'INVx1_ASAP7_75t_R', {'A': held, 'Y': f'{stem}_q_y'}),
                (f'{stem}_next', 'AO22x1_ASAP7_75t_R', {'A1': enable, 'A2': data, 'B1': f'{stem}_n_y', 'B2': f'{stem}_q_y',
                                                       'Y': f'{stem}_next_y'})):
            copied_cells.append(cell)
            lines.append(f'cell {cell} {master}')
            lines.append(f'net {connections["Y"]}')
            for cell_pin, cell_net in sorted(connections.items()):
                lines.append(f'connect {cell} {cell_pin} {cell_net}')
        return f'{stem}_next_y'

    clocks = Counter()
    for name in new:
        lines.append(f'net {arguments.prefix}{reference.cells[name][1]["QN"]}')
    for name in new:
        master, pins = reference.cells[name]
        source = ' '.join(base_clock(name))
        clocks[source] += 1
        lines.append(f'flop {name} {master} {source}')
        lines.append(f'connect {name} QN {arguments.prefix}{pins["QN"]}')
        lines.append(f'connect {name} D {data_net(name)}')
    for name in changed:
        lines.append(f'rewire {name} D {data_net(name)}')
    for name in gone:
        lines.append(f'remove {name}')

    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    masters = Counter(line.split()[2] for line in lines if line.startswith('cell '))
    print(f'eco patch: {len(new)} new registers, {len(changed)} changed, {len(gone)} gone, '
          f'{len(copied_cells)} cells copied from the reference, {len(reused)} base nets reused')
    print('eco patch: changed registers ' + ' '.join(changed[:60]) + (' ...' if len(changed) > 60 else ''))
    print('eco patch: new registers by clock ' + ', '.join(f'{source} {count}' for source, count in sorted(clocks.items())))
    print('eco patch: copied cells ' + ', '.join(f'{master} {count}' for master, count in sorted(masters.items())))


if __name__ == '__main__':
    main()
