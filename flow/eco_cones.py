#!/usr/bin/env python3
"""Changed cones of a resynthesized netlist, written as Tcl data for the ECO."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
MODULE = re.compile(r'^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule', re.S | re.M)
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);', re.M)
SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'ASYNC')


def plain(name):
    # The database keeps an escaped name's brackets escaped, to tell them from a bus index
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def tcl_word(text):
    return '{' + text + '}'


def read_lef_directions(files):
    directions = {}
    for path in files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        name, _, body = match.groups()
        ports = {}
        for declaration in DECLARATION.finditer(body):
            for port in declaration.group(3).split(','):
                ports[plain(port)] = declaration.group(1).upper()
        instances = []
        for instance in INSTANCE.finditer(body):
            master, inst_name, pins = instance.groups()
            if master in ('wire', 'input', 'output', 'inout', 'assign'):
                continue
            connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
            instances.append((master, plain(inst_name), connections))
        modules[name] = {'ports': ports, 'instances': instances}
    return modules


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--start', required=True, help='final netlist of the database that the ECO starts from')
    parser.add_argument('--config', required=True, help='level settings with eco_changed_registers')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--top', default='ucu')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    settings = open(options.config).read()
    match = re.search(r'^set eco_changed_registers \{(.*?)\}\s*$', settings, re.S | re.M)
    if not match:
        sys.exit('cones: no eco_changed_registers in ' + options.config)
    # A bit range [A-B] stands for each bit; the synthesized suffix after $ is ignored
    changed_bases = {}
    for word in match.group(1).split():
        bits = re.fullmatch(r'(.*)\[(\d+)-(\d+)\]', word)
        if bits:
            for bit in range(int(bits.group(2)), int(bits.group(3)) + 1):
                changed_bases[f'{bits.group(1)}\\[{bit}\\]'] = word
        else:
            changed_bases[word] = word

    directions = read_lef_directions(options.lef)
    modules = read_netlist(options.netlist)
    top = modules[options.top]
    start_names = set()
    for instance in INSTANCE.finditer(open(options.start).read()):
        start_names.add(plain(instance.group(2)))

    # Drivers and kinds of every net of the top
    driver = {}
    for port, direction in top['ports'].items():
        if direction == 'INPUT':
            driver[port] = ('port', port, None)
    for master, name, connections in top['instances']:
        if master in modules:
            # A kept module: its output pin stands for the leaf cell inside that drives it
            inner = modules[master]
            for pin, net in connections.items():
                if inner['ports'].get(pin) != 'OUTPUT':
                    continue
                for inner_master, inner_name, inner_connections in inner['instances']:
                    for inner_pin, inner_net in inner_connections.items():
                        if inner_net == pin and directions.get(inner_master, {}).get(inner_pin) == 'OUTPUT':
                            driver[net] = ('cell', name + '/' + inner_name, inner_pin)
            continue
        if master not in directions:
            sys.exit(f'cones: no LEF view of {master}')
        for pin, net in connections.items():
            if directions[master].get(pin) == 'OUTPUT':
                driver[net] = ('gate', name, pin, master, connections)

    # Registers of the new netlist: the new ones, and those named as changed
    registers = {name: (master, connections) for master, name, connections in top['instances']
                 if master not in modules and is_sequential(master)}
    new_registers = sorted((name for name in registers if name not in start_names), key=natural_key)
    changed = sorted((name for name in registers if name in start_names
                      and name.split('$')[0] in changed_bases), key=natural_key)
    missing = set(changed_bases) - {name.split('$')[0] for name in changed}
    if missing:
        sys.exit(f'cones: {len(missing)} changed registers are not in both netlists, such as {sorted(missing)[0]}')

    # Fan-in cones of the roots' data pins, up to registers, blocks and ports
    gates = {}
    boundary = {}
    new_set = set(new_registers)
    roots = [(name, pin, net) for name in new_registers + changed
             for pin, net in registers[name][1].items() if pin == 'D']
    pending = [net for _, _, net in roots]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        source = driver.get(net)
        if source is None:
            sys.exit(f'cones: net {net} has no driver')
        if source[0] == 'gate':
            _, name, pin, master, connections = source
            if is_sequential(master) or master not in directions or name in new_set:
                boundary[net] = ('new' if name in new_set else 'cell', name, pin)
                continue
            if any(directions[master].get(other) == 'OUTPUT' and other != pin for other in connections):
                sys.exit(f'cones: {name} has several outputs')
            gates[name] = (master, connections)
            for input_pin, input_net in connections.items():
                if directions[master].get(input_pin) == 'INPUT':
                    pending.append(input_net)
        else:
            boundary[net] = source

    with open(options.out, 'w') as out:
        out.write('# Generated by flow/eco_cones.py from the resynthesized netlist; do not edit\n')
        out.write('set eco_new_registers {\n')
        for name in new_registers:
            master, connections = registers[name]
            pins = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(connections.items()) if pin != 'CLK')
            out.write(f'  {{{tcl_word(name)} {master} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_changed_roots {\n')
        for name in changed:
            out.write(f'  {{{tcl_word(name)} D {tcl_word(registers[name][1]["D"])}}}\n')
        out.write('}\n')
        out.write('set eco_gates {\n')
        for name in sorted(gates, key=natural_key):
            master, connections = gates[name]
            pins = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(connections.items()))
            out.write(f'  {{{tcl_word(name)} {master} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_boundary {\n')
        for net in sorted(boundary, key=natural_key):
            kind, name, pin = boundary[net][:3]
            out.write(f'  {tcl_word(net)} {{{kind} {tcl_word(name)} {pin if pin else "{}"}}}\n')
        out.write('}\n')

    kinds = {}
    for kind, _, _ in (value[:3] for value in boundary.values()):
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f'cones: {len(new_registers)} new registers, {len(changed)} changed registers, '
          f'{len(gates)} gates, {len(boundary)} boundary nets ({", ".join(f"{k} {v}" for k, v in sorted(kinds.items()))})')


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text.replace('\\', ''))]


if __name__ == '__main__':
    main()
