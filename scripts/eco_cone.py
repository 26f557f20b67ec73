#!/usr/bin/env python3
"""Fan-in cones of changed registers, taken from a new synthesized netlist.

Writes a Tcl file for the ECO stage: the cone's cells with their connections,
the cone's inputs (register, macro and port nets), the registers that the
patch adds and the register pins that the cones drive. Registers keep their
names between netlists, so the inputs are found in the routed database by
instance and pin name.
"""
import argparse
import gzip
import re
import sys


def read_liberty_outputs(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = set()
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                following = body[pin.end():pin.end() + 2000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', following)
                if direction is None:
                    sys.exit('eco_cone: pin %s of %s has no direction' % (pin.group(1), name))
                if direction.group(1) == 'output':
                    pins.add(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)', body):
                if re.search(r'direction\s*:\s*"?output', body[bus.end():bus.end() + 400]):
                    pins.add(bus.group(1))
            outputs[name] = pins
            if re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                sequential.add(name)
    return outputs, sequential


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    cells = {}
    ports = set()
    for decl in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;', text, flags=re.M):
        name = decl.group(5)
        if decl.group(2):
            high, low = int(decl.group(3)), int(decl.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add('%s[%d]' % (name, bit))
        else:
            ports.add(name)
    name_pattern = r'(\\\S+|[A-Za-z_][\w$]*)'
    for inst in re.finditer(r'^\s*([A-Za-z_]\w*)\s+' + name_pattern + r'\s*\((.*?)\);', text, flags=re.M | re.S):
        master, name, body = inst.group(1), inst.group(2), inst.group(3)
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            connection = pin.group(2).strip()
            if connection.startswith('{'):
                bits = [bit.strip() for bit in connection.strip('{}').split(',')]
                for index, bit in enumerate(bits):
                    pins['%s[%d]' % (pin.group(1), len(bits) - 1 - index)] = bit
            else:
                pins[pin.group(1)] = connection
        cells[name.lstrip('\\')] = (master, pins)
    return cells, ports


def net_key(net):
    return net.lstrip('\\').strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--registers', required=True, help='file with one register instance name a line')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    outputs, sequential = read_liberty_outputs(args.liberty)
    cells, ports = parse_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit('eco_cone: no Liberty cell %s (instance %s)' % (master, name))
        for pin, net in pins.items():
            if pin.split('[')[0] in outputs[master] and net:
                drivers[net_key(net)] = (name, pin)

    roots = []
    new_registers = []
    for line in open(args.registers):
        line = line.split('#')[0].strip()
        if not line:
            continue
        is_new = line.startswith('new ')
        if is_new:
            line = line[4:].strip()
        matches = [name for name in cells
                   if name == line or name.startswith(line + '$') or name.startswith(line + '[')]
        if not matches:
            sys.exit('eco_cone: register %s matches no instance' % line)
        for name in sorted(matches):
            master, pins = cells[name]
            if master not in sequential:
                sys.exit('eco_cone: %s is a %s, not a register' % (name, master))
            if is_new:
                new_registers.append(name)
            for pin, net in pins.items():
                if pin not in outputs[master] and pin not in ('CLK', 'CK', 'SE', 'SI'):
                    roots.append((name, pin, net_key(net)))

    cone = set()
    seen = set()
    boundary = {}
    stack = [net for _, _, net in roots]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if net in ports:
                boundary[net] = ('', net)
                continue
            sys.exit('eco_cone: net %s has no driver' % net)
        inst, pin = drivers[net]
        master, pins = cells[inst]
        if inst in new_registers:
            continue
        if master in sequential or master.startswith('fakeram'):
            boundary[net] = (inst, pin)
            continue
        if inst in cone:
            continue
        cone.add(inst)
        for in_pin, in_net in pins.items():
            if in_pin not in outputs[master]:
                stack.append(net_key(in_net))

    with open(args.output, 'w') as handle:
        handle.write('# Generated by scripts/eco_cone.py from %s\n' % args.netlist)
        handle.write('set eco_cone_cells {\n')
        for inst in sorted(cone):
            master, pins = cells[inst]
            flat = ' '.join('%s {%s}' % (pin, net_key(net)) for pin, net in sorted(pins.items()))
            handle.write('  {{%s} %s {%s}}\n' % (inst, master, flat))
        handle.write('}\nset eco_cone_inputs {\n')
        for net in sorted(boundary):
            inst, pin = boundary[net]
            handle.write('  {{%s} {%s} {%s}}\n' % (net, inst, pin))
        handle.write('}\nset eco_new_registers {\n')
        for inst in new_registers:
            master, pins = cells[inst]
            flat = ' '.join('%s {%s}' % (pin, net_key(net)) for pin, net in sorted(pins.items()))
            handle.write('  {{%s} %s {%s}}\n' % (inst, master, flat))
        handle.write('}\nset eco_cone_roots {\n')
        for inst, pin, net in roots:
            handle.write('  {{%s} %s {%s}}\n' % (inst, pin, net))
        handle.write('}\n')
    print('eco_cone: %d registers (%d new), %d cells in their cones, %d cone inputs'
          % (len(roots), len(new_registers), len(cone), len(boundary)))


if __name__ == '__main__':
    main()
