#!/usr/bin/env python3
"""Signal wire that an ECO moved, by layer: the wire segments of the ECO's
DEF that the start DEF lacks (added) and those of the start DEF that the ECO
lacks (removed), summed in um for each layer, and the nets that differ.

Usage: eco_wire_moved.py START.def ECO.def [--layers M6 M7 M8 M9]
Exit status: 0 with a report, 2 when a DEF cannot be read.
"""
import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    units = None
    nets = {}
    in_nets = False
    name = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                if re.match(r'NETS \d+', line):
                    in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            match = re.match(r'\s*- (\S+)', line)
            if match:
                name = match.group(1)
                nets[name] = set()
                continue
            match = re.match(r'\s*\+?\s*(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)', line)
            if not match or name is None:
                continue
            layer = match.group(1)
            rest = match.group(2)
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == '*' else int(x_text)
                y = last[1] if y_text == '*' else int(y_text)
                if last is not None and (x, y) != last:
                    start, end = sorted([last, (x, y)])
                    nets[name].add((layer, start, end))
                last = (x, y)
    if units is None:
        raise ValueError('no UNITS DISTANCE MICRONS in %s' % path)
    return units, nets


def length(segment):
    _, (x1, y1), (x2, y2) = segment
    return abs(x2 - x1) + abs(y2 - y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('eco')
    parser.add_argument('--layers', nargs='+', default=['M6', 'M7', 'M8', 'M9'])
    args = parser.parse_args()
    try:
        units, start = read_nets(args.start)
        eco_units, eco = read_nets(args.eco)
    except (OSError, ValueError) as error:
        print('eco-wire: cannot run: %s' % error)
        return 2
    if units != eco_units:
        print('eco-wire: cannot run: the DEFs have different units')
        return 2

    added = defaultdict(int)
    removed = defaultdict(int)
    total = defaultdict(int)
    changed_nets = defaultdict(int)
    for name in set(start) | set(eco):
        before = start.get(name, set())
        after = eco.get(name, set())
        for segment in after:
            total[segment[0]] += length(segment)
        if before == after:
            continue
        layers_hit = set()
        for segment in after - before:
            added[segment[0]] += length(segment)
            layers_hit.add(segment[0])
        for segment in before - after:
            removed[segment[0]] += length(segment)
            layers_hit.add(segment[0])
        for layer in layers_hit:
            changed_nets[layer] += 1

    print('layer  added um  removed um  nets changed  wire of the ECO layout um')
    for layer in args.layers:
        print('%-5s %9.1f %11.1f %13d %26.1f' % (layer, added[layer] / units, removed[layer] / units,
                                                 changed_nets[layer], total[layer] / units))
    return 0


if __name__ == '__main__':
    sys.exit(main())
