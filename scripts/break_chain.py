#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f'break-chain: FAIL: {message}')
    sys.exit(1)


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split(None, 3)
        if len(fields) == 4 and fields[0].isdigit():
            chains.setdefault(int(fields[0]), {})[int(fields[1])] = re.sub(r'\\(.)', r'\1', fields[3].strip())
    return chains


# span of an instance statement, written plain or escaped
def find_instance(text, name):
    escaped = re.escape(name)
    match = re.search(rf'^\s*\w+\s+(\\{escaped}\s|{escaped}\s*\()', text, re.M)
    if not match:
        fail(f'no instance {name} in the netlist')
    end = text.find(';', match.end())
    return match.start(), end


def scan_input(text, name):
    start, end = find_instance(text, name)
    pin = re.compile(r'\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)').search(text, start, end)
    if not pin:
        fail(f'{name} has no SI pin')
    return pin


def main():
    parser = argparse.ArgumentParser(description='Write a copy of a netlist with one scan link cut or two swapped.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--mode', choices=('cut', 'swap'), default='cut')
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--with-chain', type=int, help='the other chain of a swap')
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    text = open(arguments.netlist).read()
    if arguments.chain not in chains:
        fail(f'no chain {arguments.chain} in {arguments.chains}')
    position = len(chains[arguments.chain]) // 2
    name = chains[arguments.chain][position]

    # A cut leaves SI open, so the flop loads X from then on.
    if arguments.mode == 'cut':
        pin = scan_input(text, name)
        text = text[:pin.start()] + '.SI()' + text[pin.end():]
        print(f'break-chain: cut SI of chain {arguments.chain} position {position} ({name})')

    # A swap exchanges the SI nets of two flops at the same position in two chains.
    else:
        other_chain = arguments.with_chain
        if other_chain is None or other_chain not in chains or other_chain == arguments.chain:
            fail('a swap needs --with-chain naming another chain')
        other = chains[other_chain][position]
        first, second = scan_input(text, name), scan_input(text, other)
        if first.start() > second.start():
            first, second = second, first
        text = (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
                + text[second.end():])
        print(f'break-chain: swapped SI of chains {arguments.chain} and {other_chain} at position {position}')

    with open(arguments.out, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
