#!/usr/bin/env python3
"""Fan-in cones of the points that differ, from the patched synthesis, as odb edits."""
import argparse
import glob
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$')
CONNECTION = re.compile(r'^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);')


def fail(message):
    sys.exit(f'cones: {message}')


def odb_name(name):
    """Yosys writes \\a.b[3]$x; odb keeps a.b\\[3\\]$x."""
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('[', '\\[').replace(']', '\\]')


def point_name(instance):
    """The register name that the equivalence check prints: a.b[3] for \\a.b[3]$_SDFF_PN0_."""
    name = instance[1:] if instance.startswith('\\') else instance
    return name.split('$')[0]


# LIBRARY PINS
def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# NETLIST
def read_netlist(path):
    ports = {}
    instances = {}
    current = None
    for line in open(path):
        if line.lstrip().startswith('(*'):
            continue
        match = DECLARATION.match(line)
        if match:
            kind, high, low, name = match.groups()
            if high is None:
                ports[name] = kind
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f'{name}[{bit}]'] = kind
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
            current = match.group(2)
            instances[current] = {'master': match.group(1), 'pins': {}}
            continue
        if current:
            match = CONNECTION.match(line)
            if match:
                instances[current]['pins'][match.group(1)] = match.group(2).strip()
            elif line.strip() == ');':
                current = None
    return ports, instances


def net_key(expression):
    expression = expression.strip()
    if expression.startswith('\\'):
        expression = expression.split()[0]
    return expression


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('points')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    lef_files = [path for pattern in args.lef for path in glob.glob(pattern)]
    directions = pin_directions(lef_files)
    ports, instances = read_netlist(args.netlist)
    if not instances:
        fail(f'no instance read from {args.netlist}')

    drivers = {}
    for name, instance in instances.items():
        master = instance['master']
        if master not in directions:
            fail(f'no LEF for {master} ({name})')
        if master.startswith('fakeram'):
            for pin, expression in instance['pins'].items():
                if directions[master].get(f'{pin}[0]') != 'OUTPUT':
                    continue
                bits = [net_key(bit) for bit in expression.strip('{}').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    drivers[bit] = (name, f'{pin}[{index}]')
            continue
        for pin, expression in instance['pins'].items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f'{master} has no pin {pin}')
            if direction == 'OUTPUT':
                drivers[net_key(expression)] = (name, pin)

    def is_register(master):
        return master.startswith('DFF') or master.startswith('SDF')

    def is_macro(master):
        return master.startswith('fakeram')

    registers = {point_name(name): name for name, instance in instances.items()
                 if is_register(instance['master'])}

    # POINTS
    register_points = []
    output_points = []
    new_registers = []
    for line in open(args.points):
        line = line.strip()
        if not line:
            continue
        match = re.match(r'^(differs|unmatched) outputs (\S+)$', line)
        if match:
            output_points.append(match.group(2))
            continue
        match = re.match(r'^only in the synthesised netlist: (\S+)$', line)
        if match:
            if match.group(1) not in registers:
                fail(f'register {match.group(1)} is not in the netlist')
            new_registers.append(registers[match.group(1)])
            register_points.append(registers[match.group(1)])
            continue
        match = re.match(r'^differs registers (\S+)$', line)
        if match:
            if match.group(1) not in registers:
                fail(f'register {match.group(1)} is not in the netlist')
            register_points.append(registers[match.group(1)])
            continue
        fail(f'unread line in {args.points}: {line}')
    if not register_points and not output_points:
        fail('no point differs')

    # CONES
    cone = []
    seen = set()
    boundary = {}

    def trace(net):
        if net in boundary or net in seen:
            return
        if net in ports and ports[net] == 'input':
            boundary[net] = ('port', net)
            return
        if net not in drivers:
            fail(f'net {net} has no driver')
        name, pin = drivers[net]
        master = instances[name]['master']
        if is_register(master):
            kind = 'new_flop' if name in new_registers else 'flop'
            boundary[net] = (kind, name, pin)
            return
        if is_macro(master):
            fail(f'the cone of {net} reaches macro {name}, which this script does not map')
        seen.add(net)
        cone.append(name)
        for input_pin, expression in instances[name]['pins'].items():
            if directions[master][input_pin] == 'INPUT':
                trace(net_key(expression))

    for name in register_points:
        trace(net_key(instances[name]['pins']['D']))
    for port in output_points:
        if port not in drivers:
            fail(f'output {port} has no driver in the netlist')
        trace(port)

    cone = list(dict.fromkeys(cone))

    # EDITS
    def cell_name(name):
        return 'eco_' + re.sub(r'[^A-Za-z0-9_]', '_', name.lstrip(chr(92)))

    def new_net(net):
        return 'eco_' + re.sub(r'[^A-Za-z0-9_]', '_', net.lstrip('\\'))

    def reference(net):
        if net in boundary:
            entry = boundary[net]
            if entry[0] == 'port':
                return f'port {{{entry[1]}}}'
            if entry[0] == 'flop':
                return f'flop {{{odb_name(entry[1])}}} {entry[2]}'
            return f'new {new_net(net)}'
        return f'new {new_net(net)}'

    lines = []
    lines.append(f'# Generated by eco/cones.py from {args.netlist} and {args.points}.')
    lines.append(f'# {len(cone)} cone cells, {len(new_registers)} new registers, '
                 f'{len(register_points)} register points, {len(output_points)} output points.')
    lines.append('set eco_cells {')
    for name in cone:
        lines.append(f'  {{{{{cell_name(name)}}} {instances[name]["master"]}}}')
    lines.append('}')
    lines.append('set eco_registers {')
    for name in new_registers:
        lines.append(f'  {{{{{odb_name(name)}}} {instances[name]["master"]} {new_net(net_key(instances[name]["pins"]["QN"]))}}}')
    lines.append('}')
    lines.append('set eco_connections {')
    for name in cone:
        master = instances[name]['master']
        for pin, expression in sorted(instances[name]['pins'].items()):
            net = net_key(expression)
            if directions[master][pin] == 'OUTPUT':
                target = f'new {new_net(net)}'
            else:
                target = reference(net)
            lines.append(f'  {{{{{cell_name(name)}}} {pin} {target}}}')
    lines.append('}')
    lines.append('set eco_register_points {')
    for name in register_points:
        lines.append(f'  {{{{{odb_name(name)}}} {reference(net_key(instances[name]["pins"]["D"]))}}}')
    lines.append('}')
    lines.append('set eco_output_points {')
    for port in output_points:
        lines.append(f'  {{{{{port}}} {reference(port)}}}')
    lines.append('}')
    open(args.tcl, 'w').write('\n'.join(lines) + '\n')

    kinds = {}
    for entry in boundary.values():
        kinds[entry[0]] = kinds.get(entry[0], 0) + 1
    print(f'cones: {len(cone)} cells for {len(register_points)} registers and {len(output_points)} outputs; '
          f'boundary {dict(sorted(kinds.items()))}')


if __name__ == '__main__':
    main()
