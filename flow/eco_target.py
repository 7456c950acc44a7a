#!/usr/bin/env python3
"""Target netlist of a functional ECO on the routed design.

Usage: eco_target.py ROUTED.v SYNTH.v PREFIX OUT.v

ROUTED.v is the routed design's netlist and SYNTH.v the synthesized netlist of
the changed RTL. OUT.v is SYNTH.v with the layout's test structure put back:
each register takes the cell that it has in the layout with its scan input and
scan enable, and the scan outputs leave through their test-mode gate and port
buffer. Registers that the new netlist no longer has drop out of their chains,
which close around them. Gates and inner nets of the synthesized netlist are
renamed with PREFIX, so that cells that the ECO brings in can be told apart.
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)
DECLARATION = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
GATE_NAME = re.compile(r'^_(\d+)_$')

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'CON', 'SN', 'rd_out'}
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC|ICG|fakeram)')
PASSING = re.compile(r'^(BUF|HB|CKBUF)')
INVERTING = re.compile(r'^(INV|CKINV)')


def bare(name):
    return name[1:].strip() if name.startswith('\\') else name


def parse(path):
    text = open(path).read()
    start = text.index(');', text.index('module')) + 2
    header = text[:start]
    body = text[start:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'endmodule'):
            continue
        pins = {pin.group(1): bare(pin.group(2).strip()) for pin in PIN.finditer(connections)}
        instances[bare(name)] = [master, pins]
    assigns = {bare(left): bare(right) for left, right in ASSIGN.findall(body)}
    ports = {}
    for direction, high, low, name in DECLARATION.findall(body):
        ports[name] = (direction, int(high) if high else None, int(low) if low else None)
    return header, instances, assigns, ports


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith('fakeram') and pin.startswith('rd_out'))


def drivers(instances):
    table = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                table[net] = (name, pin)
    return table


def main():
    routed_path, synth_path, prefix, out_path = sys.argv[1:5]
    _, routed, routed_assigns, _ = parse(routed_path)
    header, synth, _, ports = parse(synth_path)
    # Gates and inner nets of the new netlist get the prefix
    def renamed(name, tag=''):
        match = GATE_NAME.match(name)
        return f'{prefix}{tag}{match.group(1)}' if match else name

    synth = {renamed(name): [master, {pin: renamed(net, 'n') if not net.startswith('{') else
                                      '{' + ', '.join(renamed(bare(bit.strip()), 'n')
                                                      for bit in net.strip('{} ').split(',')) + '}'
                                      for pin, net in pins.items()}]
             for name, (master, pins) in synth.items()}
    original_nets = {net for _, pins in synth.values() for net in pins.values()}
    routed_driver = drivers(routed)
    port_of_net = {net: port for port, net in routed_assigns.items()}

    def port_name(net):
        net = port_of_net.get(net, net)
        base = net.split('[')[0]
        return net if base in ports else None

    # A routed test net in the new netlist. Buffers and inverters on the way
    # are copied with their names, so that the layout keeps them, and a
    # register that the new netlist no longer has is bridged to its own scan
    # input.
    removed = set()
    extra = []
    copied = {}

    def true_net(net):
        if net in copied:
            return copied[net]
        port = port_name(net)
        if port is not None:
            copied[net] = port
            return port
        if net not in routed_driver:
            raise SystemExit(f'eco_target: routed net {net} has no driver')
        name, pin = routed_driver[net]
        master, pins = routed[name]
        if name in synth:
            result = synth[name][1].get(pin)
            if result is None:
                raise SystemExit(f'eco_target: {name} has no pin {pin} in the new netlist')
        elif REGISTER.match(master) and 'SI' in pins:
            removed.add(name)
            result = true_net(pins['SI'])
        elif PASSING.match(master) or INVERTING.match(master):
            extra.append((name, master, {'A': true_net(pins['A']), pin: net}))
            result = net
        else:
            raise SystemExit(f'eco_target: routed net {net} comes from {name} ({master}), '
                             'which the new netlist lacks')
        copied[net] = result
        return result

    # Registers with the layout's cells and scan pins
    kinds = Counter()
    for name, (master, pins) in routed.items():
        if not REGISTER.match(master) or name not in synth:
            continue
        synth_master, synth_pins = synth[name]
        if synth_master != master:
            kinds[(synth_master, master)] += 1
            synth[name][0] = master
        for pin in ('SI', 'SE'):
            if pin in pins and pin not in synth_pins:
                synth_pins[pin] = true_net(pins[pin])

    # Scan outputs through their test-mode gate and port buffer
    synth_driver = drivers(synth)
    for index in range(ports['scan_out'][1] + 1):
        port = f'scan_out[{index}]'
        if port in synth_driver:
            name, _ = synth_driver[port]
            if synth[name][0].startswith('TIE'):
                del synth[name][1][synth_driver[port][1]]
            else:
                del synth[name]
        gate = routed[f'scan_out_gate_{index}']
        buffer = routed[f'scan_out_buffer_{index}']
        extra.append((f'scan_out_gate_{index}', gate[0],
                      {'A': true_net(gate[1]['A']), 'B': 'test_mode', 'Y': f'scan_out_gated_{index}'}))
        extra.append((f'scan_out_buffer_{index}', buffer[0],
                      {'A': f'scan_out_gated_{index}', 'Y': port}))

    gone = sorted(name for name, (master, _) in routed.items()
                  if REGISTER.match(master) and name not in synth)
    print(f'eco_target: {sum(kinds.values())} registers take their layout cell, '
          f'{len(gone)} registers of the layout are not in the new netlist, '
          f'{len(extra)} test cells kept')
    for name in gone:
        print(f'eco_target: register goes: {name}')
    missing = [name for name in gone if name not in removed]
    if missing:
        raise SystemExit(f'eco_target: chains not closed around {missing}')

    clashes = {net for net, value in copied.items() if value == net and port_name(net) is None} & original_nets
    if clashes:
        raise SystemExit(f'eco_target: routed test nets clash with new nets: {sorted(clashes)[:5]}')

    def escaped(net):
        if re.match(r"^\d+'[bh][01x]+$", net) or re.match(r'^[A-Za-z_]\w*$', net):
            return net
        match = re.match(r'^(\w+)\[(\d+)\]$', net)
        if match and match.group(1) in ports:
            return net
        return f'\\{net} '

    wires = set()
    lines = ['// Target netlist of the functional ECO, written by flow/eco_target.py',
             header[header.index('module'):]]
    for port, (direction, high, low) in ports.items():
        width = f' [{high}:{low}]' if high is not None else ''
        lines.append(f'  {direction}{width} {port};')
    body = []
    for name, (master, pins) in list(synth.items()) + [(n, [m, p]) for n, m, p in extra]:
        connections = []
        for pin, value in pins.items():
            bits = [bare(bit.strip()) for bit in value.strip('{} ').split(',')]
            names = []
            for net in bits:
                if port_name(net) is None and not re.match(r"^\d+'", net):
                    wires.add(net)
                names.append(escaped(net))
            joined = names[0] if not value.startswith('{') else '{' + ', '.join(names) + '}'
            connections.append(f'.{pin}({joined})')
        body.append(f'  {master} {escaped(name)} ({", ".join(connections)});')
    lines += [f'  wire {escaped(net)};' for net in sorted(wires)]
    lines += body
    lines.append('endmodule')
    with open(out_path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
