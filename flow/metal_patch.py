#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


def fail(text):
    print(f'metal eco: FAIL: {text}')
    sys.exit(1)


# the netlist readers of the functional ECO report in this step's words
eco_patch.fail = fail


def message(text):
    print(f'metal eco: {text}')


def read_patch(path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f'cannot read {path} ({error.strerror})')
    cells = {}
    flops = {}
    rewires = {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == 'net':
            continue
        if fields[0] == 'cell':
            cells[fields[1]] = (fields[2], {})
        elif fields[0] == 'flop':
            flops[fields[1]] = {'master': fields[2], 'clock': fields[3:], 'pins': {}}
        elif fields[0] == 'connect':
            name, pin, net = fields[1:4]
            if name in cells:
                cells[name][1][pin] = net
            elif name in flops:
                flops[name]['pins'][pin] = net
            else:
                fail(f'{path}: connection of unknown cell {name}')
        elif fields[0] == 'rewire':
            rewires[fields[1]] = fields[3]
        elif fields[0] == 'remove':
            # spare flops read as registers that the reference lacks, and stay
            if not re.match(r'spare_\d+_', fields[1]):
                fail(f'{path}: the patch removes {fields[1]}, which a metal-only change cannot do')
        else:
            fail(f'{path}: cannot read the line "{line}"')
    return cells, flops, rewires


def port_name(net):
    return 'n_' + re.sub(r'\W', '_', net.replace('\\', ''))


# Each changed register keeps its old data net and gains a correction g, as old | g, old & g or
# old ^ g, whichever needs the fewest inputs; a new register takes its whole next state. The
# inputs of g are picked greedily from nets of the base near the patch, until no two random
# cycles that agree on them need different values of g. A further simulation of other random
# cycles must agree with the table so found, because a correction that is needed in few cycles
# can otherwise be told apart by chance. g is then written as a table over its inputs whose
# unseen rows are left open, for synthesis to choose.
FORMS = ('or', 'and', 'xor', 'whole')
OPERATORS = {'or': '|', 'and': '&', 'xor': '^'}


class SeededSimulation(eco_patch.Simulation):
    def __init__(self, bits, functions, seed):
        super().__init__(bits, functions)
        self.seed = seed

    def leaf(self, key):
        return super().leaf((self.seed, key) if self.seed else key)


def bits_of(value, count):
    return np.unpackbits(np.frombuffer(value.to_bytes((count + 7) // 8, 'little'), dtype=np.uint8),
                         bitorder='little')[:count].astype(np.int64)


def conflicts(groups, ones, zeros, size):
    return int(np.dot(np.bincount(groups, weights=ones, minlength=size),
                      np.bincount(groups, weights=zeros, minlength=size)))


def pick_inputs(candidates, ones, zeros, limit):
    groups = np.zeros(len(ones), dtype=np.int64)
    size = 1
    chosen = []
    remaining = conflicts(groups, ones, zeros, size)
    while remaining > 0:
        if len(chosen) == limit:
            return None
        best = None
        for net, bits in candidates.items():
            if net in chosen:
                continue
            count = conflicts(groups * 2 + bits, ones, zeros, size * 2)
            if best is None or count < best[0]:
                best = (count, net)
        if best is None or best[0] == remaining:
            return None
        remaining, net = best
        chosen.append(net)
        _, groups = np.unique(groups * 2 + candidates[net], return_inverse=True)
        size = int(groups.max()) + 1
    # inputs that later ones made redundant
    for net in list(chosen):
        rest = [other for other in chosen if other != net]
        if conflicts(row_index(candidates, rest, len(ones)), ones, zeros, 2 ** len(rest)) == 0:
            chosen = rest
    return chosen


def row_index(candidates, chosen, count):
    index = np.zeros(count, dtype=np.int64)
    for net in chosen:
        index = index * 2 + candidates[net]
    return index


# the netlists over one set of random cycles
class Design:
    def __init__(self, arguments, outputs, functions, seed):
        self.reference = eco_patch.Netlist(arguments.reference, outputs)
        self.base = eco_patch.Netlist(arguments.base, outputs)
        eco_patch.match_renamed(self.reference, self.base)
        self.simulation = SeededSimulation(arguments.bits, functions, seed)
        self.count = self.simulation.bits
        self.mask = self.simulation.mask

    # A register behind a clock gate needs its data only where the gate is open.
    def clock_gate(self, netlist, name):
        net = netlist.cells[name][1]['CLK']
        while net not in ('clk', 'clk_lite'):
            cell, pin = netlist.driver.get(net, (None, None))
            if cell is not None and netlist.kind(cell) == 'gate':
                return cell
            if cell is None or not netlist.cells[cell][0].startswith('BUF'):
                fail(f'clock of {name} comes from no port or clock gate in {netlist.path}')
            net = netlist.cells[cell][1]['A']
        return None

    def next_state(self, netlist, name):
        pins = netlist.cells[name][1]
        data = self.simulation.of_net(netlist, pins['D'])
        gate = self.clock_gate(netlist, name)
        if gate is None:
            return data
        enable = self.simulation.of_net(netlist, netlist.cells[gate][1]['ENA'])
        held = ~self.simulation.leaf(('register', name, 'QN')) & self.mask
        return (enable & data) | (~enable & held & self.mask)

    def value(self, net, new_outputs):
        if net in new_outputs:
            return self.simulation.leaf(('register', new_outputs[net], 'QN'))
        return self.simulation.of_net(self.base, net)

    # what g must be: 1 in the cycles of ones, 0 in those of zeros, free elsewhere
    def needs(self, name, old, form):
        new_value = self.next_state(self.reference, name)
        if old is None:
            return new_value, ~new_value & self.mask
        old_value = self.simulation.of_net(self.base, old)
        gate = self.clock_gate(self.base, name)
        care = self.simulation.of_net(self.base, self.base.cells[gate][1]['ENA']) if gate else self.mask
        if form == 'or':
            if old_value & ~new_value & care:
                return None
            return new_value & ~old_value & care, ~new_value & care
        if form == 'and':
            if new_value & ~old_value & care:
                return None
            return new_value & care, old_value & ~new_value & care
        if form == 'xor':
            return (new_value ^ old_value) & care, ~(new_value ^ old_value) & care
        return new_value & care, ~new_value & care


def write_logic(arguments):
    cells, flops, rewires = read_patch(arguments.patch)
    outputs = eco_patch.read_lef_outputs(arguments.lef)
    functions = eco_patch.read_functions(arguments.liberty)
    design = Design(arguments, outputs, functions, None)
    base = design.base
    new_outputs = {flop['pins']['QN']: name for name, flop in flops.items()}

    # candidate inputs: the patch's own inputs, the new registers' outputs, and nets of the
    # base a few cells before them and before the old data nets
    driven = {net for master, pins in cells.values() for pin, net in pins.items() if pin in outputs[master]}
    start = {net for master, pins in cells.values() for pin, net in pins.items()
             if pin not in outputs[master] and net not in driven}
    start |= {base.cells[name][1]['D'] for name in rewires}
    pool = set(start)
    frontier = [net for net in start if net not in new_outputs]
    for _ in range(arguments.depth):
        following = []
        for net in frontier:
            if net not in base.driver or base.kind(base.driver[net][0]) != 'logic':
                continue
            master, pins = base.cells[base.driver[net][0]]
            for input_pin, input_net in pins.items():
                if input_pin not in outputs[master] and input_net not in pool:
                    pool.add(input_net)
                    following.append(input_net)
        frontier = following
    candidates = {}
    seen = set()
    for net in sorted(pool, key=lambda net: (net not in start, net)):
        if net.startswith('clknet') or net == 'scan_en':
            continue
        if net not in new_outputs:
            if net in base.driver and base.kind(base.driver[net][0]) in ('tie', 'gate'):
                continue
            if net not in base.driver and net not in base.inputs:
                continue
        value = design.value(net, new_outputs)
        if value in (0, design.mask) or value in seen or (design.mask ^ value) in seen:
            continue
        seen.add(value)
        candidates[net] = bits_of(value, design.count)
    message(f'{len(candidates)} candidate inputs from {len(pool)} nets near the patch')

    # Each further simulation checks the table of the ones before it, and where it differs,
    # joins them for the next pick.
    designs = [design]
    candidate_bits = [candidates]

    def simulation_data(number):
        while len(designs) <= number:
            other = Design(arguments, outputs, functions, f'round {len(designs)}')
            designs.append(other)
            candidate_bits.append({net: bits_of(other.value(net, new_outputs), other.count) for net in candidates})
        return designs[number], candidate_bits[number]

    targets = [(name, rewires[name], base.cells[name][1]['D']) for name in sorted(rewires)]
    targets += [(name, flop['pins']['D'], None) for name, flop in sorted(flops.items())]
    corrections = []
    for name, net, old in targets:
        rounds = 1
        while True:
            joined = {input_net: np.concatenate([candidate_bits[number][input_net] for number in range(rounds)])
                      for input_net in candidates}
            best = None
            for form in FORMS if old else ('whole',):
                needs = [designs[number].needs(name, old, form) for number in range(rounds)]
                if None in needs:
                    continue
                ones = np.concatenate([bits_of(need[0], designs[number].count) for number, need in enumerate(needs)])
                zeros = np.concatenate([bits_of(need[1], designs[number].count) for number, need in enumerate(needs)])
                chosen = pick_inputs(joined, ones, zeros, arguments.max_inputs)
                if chosen is not None and (best is None or len(chosen) < len(best[1])):
                    best = (form, chosen, ones, zeros)
            if best is None:
                fail(f'no correction of {name} within {arguments.max_inputs} inputs')
            form, chosen, ones, zeros = best
            index = row_index(joined, chosen, len(ones))
            rows = {int(row): 1 for row in np.unique(index[ones == 1])}
            rows.update({int(row): 0 for row in np.unique(index[zeros == 1])})
            check, check_bits = simulation_data(rounds)
            needs = check.needs(name, old, form)
            index = row_index(check_bits, chosen, check.count)
            added = 0
            agrees = needs is not None
            for value, cycles in ((1, needs[0]), (0, needs[1])) if agrees else ():
                for row in np.unique(index[bits_of(cycles, check.count) == 1]):
                    row = int(row)
                    agrees = agrees and rows.get(row, value) == value
                    added += row not in rows
                    rows[row] = value
            if agrees:
                break
            if rounds == arguments.rounds:
                fail(f'{name}: the tables of {rounds} simulations still differ from the next; give more --bits')
            rounds += 1
        corrections.append((name, net, old, form, chosen, rows))
        message(f'{name}: {form} over {len(chosen)} inputs ({" ".join(chosen)}) from {rounds} simulations, '
                f'{len(rows)} of {2 ** len(chosen)} rows seen, {added} of them only in the check')

    # the module
    inputs = sorted({input_net for correction in corrections for input_net in correction[4]} |
                    {correction[2] for correction in corrections if correction[3] != 'whole'})
    results = [correction[1] for correction in corrections]
    ports = {}
    for net in inputs + results:
        name = port_name(net)
        if ports.get(name, net) != net:
            fail(f'nets {ports[name]} and {net} take the same port name')
        ports[name] = net
    lines = [f'module {arguments.module} (']
    lines.append(',\n'.join([f'  input  {port_name(net)}' for net in inputs] +
                            [f'  output {port_name(net)}' for net in results]))
    lines.append(');')
    for position, (name, net, old, form, chosen, rows) in enumerate(corrections):
        lines.append('')
        lines.append(f'  // {name}')
        lines.append(f'  reg g{position};')
        lines.append('  always @* begin')
        lines.append(f'    case ({{{", ".join(port_name(input_net) for input_net in chosen)}}})')
        for row, value in sorted(rows.items()):
            lines.append(f"      {len(chosen)}'d{row}: g{position} = 1'b{value};")
        lines.append(f"      default: g{position} = 1'bx;")
        lines.append('    endcase')
        lines.append('  end')
        if form == 'whole':
            lines.append(f'  assign {port_name(net)} = g{position};')
        else:
            lines.append(f'  assign {port_name(net)} = {port_name(old)} {OPERATORS[form]} g{position};')
    lines.append('endmodule')
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    with open(arguments.ports, 'w') as out:
        for name, net in sorted(ports.items()):
            out.write(f'{name} {net} {"output" if net in results else "input"}\n')
    message(f'{len(inputs)} inputs, {len(results)} outputs ({len(rewires)} changed registers, {len(flops)} new)')


SPARE = re.compile(r'^spare_(\d+)_(\w+)$')
COMPONENT = re.compile(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', re.M)


def read_places(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path} ({error.strerror})')
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if start < 0 or end < 0:
        fail(f'{path} has no COMPONENTS section')
    places = {}
    for name, master, x, y in COMPONENT.findall(text, start, end):
        places[eco_patch.plain(name) if name.startswith('\\') else name] = (int(x), int(y))
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Spare gates are given in order of the shortest distance between a gate's ideal place and a
# free spare of its type, over all gates left. A gate's ideal place is the mean of the driver
# and loads of its nets, those of the patch once they are given.
def assign_spares(arguments):
    outputs = eco_patch.read_lef_outputs(arguments.lef)
    base = eco_patch.Netlist(arguments.base, outputs)
    mapped = eco_patch.Netlist(arguments.mapped, outputs)
    cells, flops, rewires = read_patch(arguments.patch)
    places = read_places(arguments.def_file)
    ports = {}
    for line in open(arguments.ports):
        name, net = line.split()[:2]
        ports[name] = net
    if cells and not mapped.cells:
        fail(f'{arguments.mapped} holds no gates')
    if re.search(r'^\s*assign\b', open(arguments.mapped).read(), re.M):
        fail(f'{arguments.mapped} joins nets by assign, which the patch does not take')

    # spares and their state
    ties = {}
    spares = {}
    for name, (master, pins) in base.cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster, kind = match.groups()
        if kind in ('tielo', 'tiehi'):
            for pin, net in pins.items():
                ties.setdefault(cluster, set()).add(net)
            continue
        spares[name] = (cluster, master)
    if not spares:
        fail(f'{arguments.base} holds no spare cells')
    free = {}
    for name, (cluster, master) in spares.items():
        pins = base.cells[name][1]
        inputs = {pin: net for pin, net in pins.items() if pin not in outputs[master] and pin not in ('CLK', 'SE', 'SI')}
        if all(net in ties.get(cluster, ()) for net in inputs.values()) and \
                (master.startswith('SDF') or not any(pin in outputs[master] for pin in pins)):
            free.setdefault(master, []).append(name)
    clusters = {}
    for name, (cluster, master) in spares.items():
        clusters.setdefault(cluster, []).append(places[name])
    message(f'{len(spares)} spare cells in {len(clusters)} clusters, {sum(len(names) for names in free.values())} free')

    # a base net is where its driver is, or its loads where a port drives it
    def net_place(net):
        if net in base.driver:
            return [places[base.driver[net][0]]]
        return [places[cell] for cell, pin in base.loads.get(net, []) if cell in places]

    # nets of the patch: module ports become base nets, inner nets get new names
    net_of = {}
    for net in list(mapped.inputs) + list(mapped.outputs):
        if net not in ports:
            fail(f'{arguments.mapped}: port {net} is not in {arguments.ports}')
        net_of[net] = ports[net]
    for net in set(mapped.driver) - set(net_of):
        net_of[net] = f'{arguments.prefix}{net.strip("_")}'

    # the new registers on spare flops of their clock
    def clock_root(net):
        while net not in ('clk', 'clk_lite'):
            if net not in base.driver or not base.cells[base.driver[net][0]][0].startswith(('BUF', 'CKBUF')):
                return None
            net = base.cells[base.driver[net][0]][1]['A']
        return net

    lines = []
    given = {}
    renamed = {}
    flop_of_output = {}
    for name, flop in sorted(flops.items()):
        source = flop['clock']
        if source[0] != 'port':
            fail(f'{name} is clocked by {" ".join(source)}, and spare flops hang on the tree of a port')
        # the logic that reads it lies among the changed registers
        ideal = mean([places[register] for register in rewires]) if rewires else \
            mean([point for points in clusters.values() for point in points])
        choices = [spare for master in free if master.startswith('SDF') for spare in free[master]
                   if clock_root(base.cells[spare][1].get('CLK', '')) == source[1]]
        if not choices:
            fail(f'no free spare flop on {source[1]} for {name}')
        spare = min(choices, key=lambda spare: (distance(places[spare], ideal), spare))
        free[base.cells[spare][0]].remove(spare)
        given[name] = spare
        output = base.cells[spare][1].get('QN')
        if output is None:
            output = f'{arguments.prefix}{re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")}_qn'
            lines.append(f'net {output}')
            lines.append(f'connect {spare} QN {output}')
        renamed[flop['pins']['QN']] = output
        flop_of_output[output] = spare
        message(f'{name} on {spare} at {places[spare][0] / 1000:.3f} {places[spare][1] / 1000:.3f} um, clocked from {source[1]}')
    for port, net in net_of.items():
        if net in renamed:
            net_of[port] = renamed[net]

    # ideal places, then spares
    gates = sorted(mapped.cells)
    placed = {}

    def ideal(gate):
        points = []
        for pin, net in mapped.cells[gate][1].items():
            base_net = net_of[net]
            if net in mapped.inputs:
                points += [places[flop_of_output[base_net]]] if base_net in flop_of_output else net_place(base_net)
            elif net in mapped.outputs:
                points += [places[register] for register, data in rewires.items() if data == base_net]
                points += [places[given[register]] for register, flop in flops.items() if flop['pins']['D'] == base_net]
            for other, other_pin in [mapped.driver.get(net, (None, None))] + mapped.loads.get(net, []):
                if other is not None and other != gate and other in placed:
                    points.append(placed[other])
        return mean(points) if points else None

    for _ in range(8):
        for gate in gates:
            point = ideal(gate)
            if point is not None:
                placed[gate] = point
    unplaced = [gate for gate in gates if gate not in placed]
    if unplaced:
        fail(f'gates {" ".join(unplaced)} are joined to no placed cell')
    spare_of = {}
    while len(spare_of) < len(gates):
        best = None
        for gate in gates:
            if gate in spare_of:
                continue
            master = mapped.cells[gate][0]
            for spare in free.get(master, []):
                cost = distance(places[spare], placed[gate])
                if best is None or cost < best[0]:
                    best = (cost, gate, spare)
        if best is None:
            left = sorted({mapped.cells[gate][0] for gate in gates if gate not in spare_of})
            fail(f'no free spare left of {" ".join(left)}')
        cost, gate, spare = best
        spare_of[gate] = spare
        free[mapped.cells[gate][0]].remove(spare)
        placed[gate] = places[spare]

    # the patch lines
    for net in sorted({net_of[net] for net in mapped.driver}):
        if net in base.driver or net in base.loads:
            fail(f'the patch would drive {net}, a net of the base')
        lines.append(f'net {net}')
    for gate in gates:
        master, pins = mapped.cells[gate]
        for pin, net in sorted(pins.items()):
            lines.append(f'connect {spare_of[gate]} {pin} {net_of[net]}')
    for name, flop in sorted(flops.items()):
        lines.append(f'connect {given[name]} D {flop["pins"]["D"]}')
    for name, net in sorted(rewires.items()):
        lines.append(f'rewire {name} D {net}')
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    used = sorted({spares[spare][0] for spare in list(spare_of.values()) + list(given.values())})
    by_type = {}
    for gate in gates:
        by_type[mapped.cells[gate][0]] = by_type.get(mapped.cells[gate][0], 0) + 1
    message(f'{len(gates)} spare gates ({", ".join(f"{master} {count}" for master, count in sorted(by_type.items()))}), '
            f'{len(flops)} spare flops, {len(used)} clusters')
    for cluster in used:
        members = [spare for spare in list(spare_of.values()) + list(given.values()) if spares[spare][0] == cluster]
        x, y = mean(clusters[cluster])
        message(f'cluster {cluster} at {x / 1000:.3f} {y / 1000:.3f} um: {" ".join(sorted(members))}')


# Wiring of the nets that the change leaves alone is held in a copy of the layout, where each
# such net becomes a special net whose wires and vias the router can neither move nor cross,
# while it routes the changed nets. Their new wiring then goes back into the layout, beside
# every other net's wiring as it was. A regular wire runs half its width past each end point.
DEF_ENTRY = re.compile(r'^    - (\S+)(.*?);[ \t]*$', re.S | re.M)
DEF_POINT = r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)'


def read_routing_widths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path} ({error.strerror})')
    widths = {}
    for name, body in re.findall(r'^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1', text, re.S | re.M):
        if re.search(r'^\s*TYPE\s+ROUTING\s*;', body, re.M):
            width = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
            if not width:
                fail(f'{path}: routing layer {name} has no width')
            widths[name] = float(width.group(1))
    if not widths:
        fail(f'{path} has no routing layers')
    return widths


def def_sections(text, path):
    sections = {}
    for name in ('NONDEFAULTRULES', 'SPECIALNETS', 'NETS'):
        match = re.search(rf'^{name} (\d+) ;\n(.*?)^END {name}\n', text, re.S | re.M)
        if name != 'NONDEFAULTRULES' and not match:
            fail(f'{path} has no {name} section')
        sections[name] = match
    return sections


def special_wiring(name, header, wiring, widths, rules, path):
    rule = re.search(r'\+ NONDEFAULTRULE (\S+)', header)
    statements = re.split(r'\n\s*(?:\+ ROUTED|NEW)\s+', '\n' + wiring.strip().removeprefix('+ ROUTED').strip())
    pieces = []
    rects = []
    for statement in statements:
        if not statement.strip():
            continue
        fields = statement.split(None, 1)
        layer, rest = fields[0], fields[1] if len(fields) > 1 else ''
        taper = rest.startswith('TAPER ')
        if rest.startswith('TAPERRULE') or 'MASK' in rest or 'VIRTUAL' in rest or 'STYLE' in rest:
            fail(f'{path}: net {name}: cannot hold the wiring "{statement.strip()}"')
        rest = rest.removeprefix('TAPER').strip()
        if layer not in widths:
            fail(f'{path}: net {name} has wire on {layer}, which is no routing layer')
        width = rules.get((rule.group(1), layer)) if rule and not taper else None
        width = width or round(widths[layer] * 1000)
        point = None
        position = 0
        while position < len(rest):
            match = re.compile(r'\s*' + DEF_POINT).match(rest, position)
            if match:
                x, y, extension = match.groups()
                x = point[0] if x == '*' else int(x)
                y = point[1] if y == '*' else int(y)
                extension = width // 2 if extension is None else int(extension)
                if point is not None:
                    if (x, y) == point[:2]:
                        rects.append(f'+ RECT {layer} ( {x - extension} {y - width // 2} ) ( {x + extension} {y + width // 2} )')
                    else:
                        pieces.append(f'{layer} {width} ( {point[0]} {point[1]} {point[2]} ) ( {x} {y} {extension} )')
                point = (x, y, extension)
                position = match.end()
                continue
            match = re.compile(r'\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)').match(rest, position)
            if match and point is not None:
                left, bottom, right, top = (int(value) for value in match.groups())
                rects.append(f'+ RECT {layer} ( {point[0] + left} {point[1] + bottom} ) ( {point[0] + right} {point[1] + top} )')
                position = match.end()
                continue
            match = re.compile(r'\s*([A-Za-z_]\w*)').match(rest, position)
            if match and point is not None:
                pieces.append(f'{layer} {width} ( {point[0]} {point[1]} ) {match.group(1)}')
                position = match.end()
                continue
            if rest[position:].strip():
                fail(f'{path}: net {name}: cannot read the wiring "{statement.strip()}"')
            break
    lines = []
    if pieces:
        lines.append('      + ROUTED ' + pieces[0])
        lines += ['      NEW ' + piece for piece in pieces[1:]]
    lines += ['      ' + rect for rect in rects]
    return lines


def hold_wiring(arguments):
    widths = read_routing_widths(arguments.tech)
    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        fail(f'cannot read {arguments.def_file} ({error.strerror})')
    changed = set(open(arguments.changed).read().split())
    sections = def_sections(text, arguments.def_file)
    rules = {}
    if sections['NONDEFAULTRULES']:
        for rule, body in re.findall(r'^\s*- (\S+)(.*?)(?=^\s*- |\Z)', sections['NONDEFAULTRULES'].group(2), re.S | re.M):
            for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', body):
                rules[(rule, layer)] = int(width)
    kept = []
    held = []
    for match in DEF_ENTRY.finditer(sections['NETS'].group(2)):
        name, body = match.groups()
        split = re.search(r'\n\s*\+ ROUTED ', body)
        if name in changed or split is None:
            kept.append(match.group(0).rstrip('\n'))
            continue
        header = body[:split.start()]
        lines = special_wiring(name, header, body[split.start():], widths, rules, arguments.def_file)
        header = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', header)
        held.append(f'    - {name}{header}\n' + '\n'.join(lines) + ' ;')
    found = {DEF_ENTRY.match(entry).group(1) for entry in kept}
    missing = changed - found
    if missing:
        fail(f'{arguments.def_file} lacks the changed nets {" ".join(sorted(missing))}')
    special = sections['SPECIALNETS']
    count = int(special.group(1)) + len(held)
    out = text[:special.start()] + f'SPECIALNETS {count} ;\n' + special.group(2) + '\n'.join(held) + '\nEND SPECIALNETS\n'
    nets = sections['NETS']
    out += text[special.end():nets.start()] + f'NETS {len(kept)} ;\n' + '\n'.join(kept) + '\nEND NETS\n' + text[nets.end():]
    with open(arguments.out, 'w') as file:
        file.write(out)
    unrouted = len(kept) - len(changed)
    message(f'{len(held)} nets held as special nets, {len(changed)} changed nets to route, {unrouted} other nets without wiring')


def splice_wiring(arguments):
    changed = set(open(arguments.changed).read().split())
    texts = []
    for path in (arguments.def_file, arguments.routed):
        try:
            texts.append(open(path).read())
        except OSError as error:
            fail(f'cannot read {path} ({error.strerror})')
    start, routed = texts
    try:
        original = open(arguments.start).read()
    except OSError as error:
        fail(f'cannot read {arguments.start} ({error.strerror})')
    components = [re.search(r'^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n', text, re.S | re.M) for text in (original, start)]
    if None in components or components[0].group(0) != components[1].group(0):
        fail(f'the cells of {arguments.def_file} differ from those of {arguments.start}')
    routed_nets = def_sections(routed, arguments.routed)['NETS'].group(2)
    wiring = {}
    for match in DEF_ENTRY.finditer(routed_nets):
        if match.group(1) in changed:
            wiring[match.group(1)] = match.group(0).rstrip('\n')
    missing = changed - set(wiring)
    if missing:
        fail(f'{arguments.routed} lacks the changed nets {" ".join(sorted(missing))}')
    nets = def_sections(start, arguments.def_file)['NETS']
    spliced = DEF_ENTRY.sub(lambda match: wiring.get(match.group(1), match.group(0).rstrip('\n')), nets.group(2))
    with open(arguments.out, 'w') as file:
        file.write(start[:nets.start(2)] + spliced + start[nets.end(2):])
    message(f'wiring of {len(wiring)} changed nets taken from {arguments.routed}, every cell and fill cell as in {arguments.start}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    logic = commands.add_parser('logic')
    logic.add_argument('--patch', required=True)
    logic.add_argument('--reference', required=True)
    logic.add_argument('--base', required=True)
    logic.add_argument('--bits', type=int, default=32768)
    logic.add_argument('--depth', type=int, default=4)
    logic.add_argument('--max-inputs', type=int, default=12)
    logic.add_argument('--rounds', type=int, default=4)
    logic.add_argument('--lef', nargs='+', required=True)
    logic.add_argument('--liberty', nargs='+', required=True)
    logic.add_argument('--module', default='metal_patch')
    logic.add_argument('--out', required=True)
    logic.add_argument('--ports', required=True)
    assign = commands.add_parser('assign')
    assign.add_argument('--patch', required=True)
    assign.add_argument('--mapped', required=True)
    assign.add_argument('--ports', required=True)
    assign.add_argument('--base', required=True)
    assign.add_argument('--def', dest='def_file', required=True)
    assign.add_argument('--lef', nargs='+', required=True)
    assign.add_argument('--prefix', required=True)
    assign.add_argument('--out', required=True)
    hold = commands.add_parser('hold')
    hold.add_argument('--def', dest='def_file', required=True)
    hold.add_argument('--changed', required=True)
    hold.add_argument('--tech', required=True)
    hold.add_argument('--out', required=True)
    splice = commands.add_parser('splice')
    splice.add_argument('--def', dest='def_file', required=True)
    splice.add_argument('--routed', required=True)
    splice.add_argument('--changed', required=True)
    splice.add_argument('--start', required=True, help='final layout of the start, whose cells must stay')
    splice.add_argument('--out', required=True)
    arguments = parser.parse_args()
    if arguments.command == 'logic':
        write_logic(arguments)
    elif arguments.command == 'assign':
        assign_spares(arguments)
    elif arguments.command == 'hold':
        hold_wiring(arguments)
    else:
        splice_wiring(arguments)


if __name__ == '__main__':
    main()
