#!/usr/bin/env python3
import re
import sys

# The abstract with its PIN records in name order, every other line in place. A layout read
# back from DEF lists the supply pins first, which changes no shape of the abstract.
if len(sys.argv) != 3:
    sys.exit('usage: abstract_pins_sorted.py ABSTRACT OUT')
try:
    lines = open(sys.argv[1]).read().split('\n')
except OSError as error:
    sys.exit(f'check-abstract: FAIL: cannot read {sys.argv[1]} ({error.strerror})')

head, pins, tail = [], {}, []
index = 0
while index < len(lines):
    match = re.match(r'\s*PIN\s+(\S+)', lines[index])
    if not match:
        (tail if pins else head).append(lines[index])
        index += 1
        continue
    if tail:
        sys.exit(f'check-abstract: FAIL: {sys.argv[1]}:{index + 1}: a PIN record after the pins')
    name = match.group(1)
    end = re.compile(r'\s*END\s+' + re.escape(name) + r'\s*$')
    record = [lines[index]]
    index += 1
    while index < len(lines) and not end.match(lines[index]):
        record.append(lines[index])
        index += 1
    if index == len(lines):
        sys.exit(f'check-abstract: FAIL: {sys.argv[1]}: PIN {name} has no END')
    record.append(lines[index])
    index += 1
    if name in pins:
        sys.exit(f'check-abstract: FAIL: {sys.argv[1]}: PIN {name} twice')
    pins[name] = record
if not pins:
    sys.exit(f'check-abstract: FAIL: {sys.argv[1]} has no PIN')
with open(sys.argv[2], 'w') as out:
    out.write('\n'.join(head + [line for name in sorted(pins) for line in pins[name]] + tail))
