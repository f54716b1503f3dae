#!/usr/bin/env python3
"""Joins each obstruction of a LEF abstract that touches a signal pin on the
pin's own layer to that pin's port.

Near its edges the abstract keeps the level's metal as drawn, so the wire
that leaves each pin stands as an obstruction against the pin. A router
outside then reads that wire end as another object and keeps end-of-line
spacing from it, although it is metal of the pin's own net.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--lef', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

RECT = re.compile(r'^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;')

with open(args.lef) as source:
    lines = source.read().split('\n')


def touches(a, b):
    return a[0] <= b[2] + 1e-6 and b[0] <= a[2] + 1e-6 and a[1] <= b[3] + 1e-6 and b[1] <= a[3] + 1e-6


# signal pin rectangles and obstruction rectangles, by line
pin_rects = []
obstructions = []
pin = None
signal = False
layer = None
in_obstruction = False
for index, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == 'PIN':
        pin, signal = words[1], True
    elif pin and words[0] == 'USE':
        signal = words[1].rstrip(';') == 'SIGNAL'
    elif pin and words[:2] == ['END', pin]:
        pin = None
    elif words[0] == 'OBS':
        in_obstruction = True
    elif in_obstruction and words == ['END']:
        in_obstruction = False
    elif words[0] == 'LAYER':
        layer = words[1]
    else:
        found = RECT.match(line)
        if found:
            rect = tuple(float(value) for value in found.groups())
            if pin and signal:
                pin_rects.append((index, pin, layer, rect))
            elif in_obstruction:
                obstructions.append((index, layer, rect))

# An obstruction that touches pins of two nets would be a short, so it stays.
moved = {}
dropped = set()
for obstruction_index, obstruction_layer, obstruction_rect in obstructions:
    owners = [(index, name) for index, name, layer, rect in pin_rects
              if layer == obstruction_layer and touches(rect, obstruction_rect)]
    if owners and len({name for _, name in owners}) == 1:
        moved.setdefault(owners[0][0], []).append(lines[obstruction_index])
        dropped.add(obstruction_index)

kept = []
for index, line in enumerate(lines):
    if index in dropped:
        continue
    kept.append(line)
    indent = line[:len(line) - len(line.lstrip())]
    for extra in moved.get(index, []):
        kept.append(indent + extra.strip())

with open(args.out, 'w') as out:
    out.write('\n'.join(kept))
joined_pins = len({name for index, name, layer, rect in pin_rects if index in moved})
print('abstract_pins: %d wire ends joined to %d of %d signal pins' % (len(dropped), joined_pins, len({p[1] for p in pin_rects})))
if not pin_rects:
    sys.exit('abstract_pins: no signal pin in %s' % args.lef)
