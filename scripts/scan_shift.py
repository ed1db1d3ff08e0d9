#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+|[^(){}\s]+)?\s*\)')
MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}


def fail(message):
    print(f'scan-shift: FAIL: {message}')
    sys.exit(1)


def plain(name):
    return name.strip().lstrip('\\').strip()


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path} ({error.strerror})')
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split(None, 3)
        if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]):
            fail(f'{path}:{number}: cannot parse "{line}"')
        chain, position, inverted = (int(field) for field in fields[:3])
        # the chain list escapes brackets as Tcl does
        name = re.sub(r'\\(.)', r'\1', fields[3])
        chains.setdefault(chain, []).append((position, inverted, name))
    if not chains:
        fail(f'{path} lists no scan flops')
    ordered = {}
    for chain, flops in sorted(chains.items()):
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            fail(f'{path}: positions of chain {chain} are not 0 to {len(flops) - 1}')
        ordered[chain] = [flop[2] for flop in flops]
    return ordered


# cell instances with their single-bit pins
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path} ({error.strerror})')
    top = re.search(r'^\s*module\s+(\w+)', text, re.M)
    width = re.search(r'^\s*input\s+\[(\d+):0\]\s+scan_in\s*;', text, re.M)
    if not top or not width:
        fail(f'{path} has no module with a scan_in bus')
    cells = {}
    pins = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell in KEYWORDS:
            continue
        cells[name] = cell
        pins[name] = {pin: plain(net) if net else None for pin, net in PIN.findall(match.group(3))}
    if not cells:
        fail(f'{path} has no cell instances')
    return text, top.group(1), int(width.group(1)) + 1, cells, pins


def is_buffer(cell):
    return re.match(r'(BUF|HB\d|INV|CKINVDC)', cell) is not None


def is_flop(cell):
    return re.match(r'SDF[HL]', cell) is not None


# walk back from a net through buffers and inverters
def trace_back(net, drivers, cells, pins):
    inverters = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        cell = cells[name]
        if is_flop(cell) and pin == 'QN':
            return name, inverters
        if not is_buffer(cell) or pin != 'Y':
            return name, inverters
        inverters += cell.startswith(('INV', 'CKINVDC'))
        net = pins[name].get('A')
    return net, inverters


def main():
    parser = argparse.ArgumentParser(description='Build the scan shift simulation of a stitched netlist.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', help='scan_chains.txt of the layout, left out for cells.f alone')
    parser.add_argument('--cells', required=True, help='folder of the kit cell models')
    parser.add_argument('--models', nargs='*', default=[], help='macro models')
    parser.add_argument('--bench')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    text, top, width, cells, pins = read_netlist(arguments.netlist)
    if top != 'rle_slice':
        fail(f'{arguments.netlist} defines {top}, not rle_slice')
    chains = read_chains(arguments.chains) if arguments.chains else {}
    if arguments.chains and sorted(chains) != list(range(width)):
        fail(f'{arguments.chains} has chains {sorted(chains)}, the netlist has {width} scan inputs')

    drivers = {}
    for name, cell in cells.items():
        for pin, net in pins[name].items():
            if net and pin in ('Y', 'QN', 'Q'):
                drivers[net] = (name, pin)

    # expected length and net inversion of each chain
    # Every flop inverts. Buffers and inverters between the port and the first flop, between
    # flops and before scan_out add theirs. A link that does not trace back to the previous
    # flop is left for the simulation to find.
    # In shift the register files are clocked with the chains' contents, so a read and a write
    # of one row can meet, and their models are told to allow it.
    plusargs = [f'+chains={width}', '+file_collisions_allowed']
    report = []
    for chain, flops in chains.items():
        for name in flops:
            if name not in cells or not is_flop(cells[name]):
                fail(f'chain {chain}: {name} is not a scan flop of the netlist')
        first, last = flops[0], flops[-1]
        source, head = trace_back(pins[first].get('SI'), drivers, cells, pins)
        if source != f'scan_in[{chain}]':
            fail(f'chain {chain}: SI of {first} comes from {source}, not scan_in[{chain}]')
        source, tail = trace_back(f'scan_out[{chain}]', drivers, cells, pins)
        if source != last:
            fail(f'chain {chain}: scan_out[{chain}] comes from {source}, not the last flop {last}')
        links = 0
        untraced = 0
        for previous, name in zip(flops, flops[1:]):
            source, count = trace_back(pins[name].get('SI'), drivers, cells, pins)
            if source == previous:
                links += count
            else:
                untraced += 1
        inverted = (len(flops) + head + tail + links) % 2
        plusargs += [f'+length_{chain}={len(flops)}', f'+inverted_{chain}={inverted}']
        report.append(f'chain {chain:2d}: {len(flops):5d} flops, {head + links + tail} inverters outside the flops,'
                      f' net inversion {inverted}' + (f', {untraced} links untraced' if untraced else ''))

    # The kit has models of the RVT cells only, and the other threshold voltages share
    # their function, so a run-time copy of the netlist names the RVT cells.
    models = sorted(glob.glob(os.path.join(arguments.cells, 'asap7sc7p5t_*.v')))
    models.append(os.path.join(arguments.cells, 'empty.v'))
    for model in models:
        if not os.path.isfile(model):
            fail(f'no cell model {model}')
    defined = set()
    for model in models + arguments.models:
        defined.update(MODULE.findall(open(model).read()))
    text = re.sub(r'\b(\w+_ASAP7_75t)_(L|SL)\b', r'\1_R', text)
    used = {re.sub(r'_ASAP7_75t_(L|SL)$', '_ASAP7_75t_R', cell) for cell in cells.values()}
    missing = sorted(used - defined)
    if missing:
        fail(f'no model for {len(missing)} cells, such as {", ".join(missing[:5])}')

    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, 'netlist.v')
    with open(netlist, 'w') as handle:
        handle.write(text)
    # cells.f serves every gate-level bench of this netlist
    cell_list = os.path.join(arguments.out, 'cells.f')
    with open(cell_list, 'w') as handle:
        handle.write('\n'.join(os.path.abspath(path) for path in [netlist] + models + arguments.models) + '\n')
    if not chains:
        print(f'scan-shift: {cell_list} lists the netlist copy and {len(models + arguments.models)} models')
        return
    if not arguments.bench:
        fail('no bench given')
    with open(os.path.join(arguments.out, 'files.f'), 'w') as handle:
        handle.write('\n'.join(plusargs + [os.path.abspath(arguments.bench), '-f ' + os.path.abspath(cell_list)]) + '\n')
    print('\n'.join(report))
    print(f'scan-shift: {len(chains)} chains of {min(map(len, chains.values()))} to'
          f' {max(map(len, chains.values()))} flops, {len(cells)} cells')


if __name__ == '__main__':
    main()
