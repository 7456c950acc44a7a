#!/usr/bin/env python3
"""Prove nets of a flat netlist equal to their function of the registers.

Usage: net_proof.py NETLIST CLAIMS SECTION OUT_DIR

Each line of the claims file's [SECTION] reads `name: net = expression`, in
Verilog over register values written {instance} (the register's Q) and nets
taken as free inputs written [[net]]. The net's cone, cut at registers and at
those nets, is written with the expression as a small module, and the two are
proved equal by SAT. A cone that reaches a leaf the expression does not name
fails. Cell functions come from the kit's Liberty files.
"""
import gzip
import glob
import os
import re
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')


def read_functions():
    functions = {}
    for path in sorted(glob.glob(os.path.join(LIB_DIR, '*_TT_*'))):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
                nxt = re.search(r'\n\s*pin\s*\(', chunk)
                if nxt and function and function.start() > nxt.start():
                    function = None
                if direction and direction.group(1) == 'output' and function:
                    outputs[pin.group(1)] = function.group(1)
            functions[name] = outputs
    return functions


def verilog_function(function, pins):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z]\w*)\b', lambda m: pins.get(m.group(1), m.group(1)), text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text[text.find('module '):]
    cells = {}
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', module, re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.lstrip('\\').strip()] = (master, pins)
    return cells


def is_register(master):
    return master.startswith(('SDF', 'DFF', 'ASYNC', 'ICG', 'fakeram', 'DHL', 'DLL'))


class Netlist:
    def __init__(self, path, functions):
        self.cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (is_register(master) and pin in ('QN', 'Q')):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register_net(self, instance):
        master, pins = self.cells[instance]
        if 'QN' in pins:
            return pins['QN'], True
        return pins['Q'], False

    def cone(self, net, stops):
        """Cells of the cone of net and its leaves, stopping at registers and stops."""
        order, leaves, seen = [], set(), set()

        def walk(current):
            if current in seen:
                return
            seen.add(current)
            if current in stops or current not in self.driver:
                leaves.add(current)
                return
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if is_register(master):
                leaves.add(current)
                return
            for input_pin, input_net in pins.items():
                if input_pin != pin and re.search(r'\b%s\b' % input_pin, self.functions[master][pin]):
                    walk(input_net)
            order.append((name, pin))
        walk(net)
        return order, leaves


def parse_claims(path, section):
    claims = []
    current = None
    for line in open(path):
        line = line.split('#')[0].strip()
        if not line:
            continue
        if line.startswith('['):
            current = line.strip('[]')
            continue
        if current != section:
            continue
        match = re.match(r'(\S+):\s*(\S+)\s*=\s*(.+)$', line)
        if not match:
            sys.exit('unparsed claim: ' + line)
        claims.append(match.groups())
    return claims


def claim_leaves(netlist, expression):
    registers = re.findall(r'\{([^}]+)\}', expression)
    nets = re.findall(r'\[\[([^\]]+)\]\]', expression)
    return registers, nets


def prove(netlist, claims, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    status = 0
    for name, net, expression in claims:
        registers, nets = claim_leaves(netlist, expression)
        order, leaves = netlist.cone(net, set(nets))
        ident = {}

        def wire(n):
            if n not in ident:
                ident[n] = 'n%d' % len(ident)
            return ident[n]
        lines = []
        for cell, pin in order:
            master, pins = netlist.cells[cell]
            mapped = {p: wire(n) for p, n in pins.items() if p != pin}
            lines.append('  assign %s = %s; // %s %s' % (wire(pins[pin]), verilog_function(
                netlist.functions[master][pin], mapped), master, cell))
        register_q = []
        for register in registers:
            leaf, inverted = netlist.register_net(register)
            register_q.append((register, ('~' if inverted else '') + wire(leaf)))

        def register_value(match):
            for reg, value in register_q:
                if reg == match.group(1):
                    return '(%s)' % value
            raise KeyError(match.group(1))
        ref = re.sub(r'\{([^}]+)\}', register_value, expression)
        ref = re.sub(r'\[\[([^\]]+)\]\]', lambda m: wire(m.group(1)), ref)
        extra = sorted(leaves - {netlist.register_net(r)[0] for r in registers} - set(nets))
        inputs = sorted({wire(n) for n in leaves})
        source = os.path.join(out_dir, name + '.v')
        with open(source, 'w') as handle:
            handle.write('// %s: net %s against %s\n' % (name, net, expression))
            for leaf in sorted(leaves):
                handle.write('// leaf %s = %s\n' % (wire(leaf), leaf))
            handle.write('module claim (%s, output equal);\n' % ', '.join('input ' + i for i in inputs))
            if order:
                handle.write('  wire %s;\n' % ', '.join(sorted(wire(netlist.cells[c][1][p]) for c, p in order)))
            handle.write('\n'.join(lines) + '\n')
            handle.write('  assign equal = (%s) == (%s);\n' % (wire(net), ref))
            handle.write('endmodule\n')
        log = os.path.join(out_dir, name + '.log')
        result = subprocess.run(['yosys', '-q', '-l', log, '-p',
                                 'read_verilog %s; prep -top claim; sat -prove equal 1 -verify -show-inputs' % source],
                                capture_output=True, text=True)
        verdict = 'PASS' if result.returncode == 0 and not extra else 'FAIL'
        note = ' (leaves outside the claim: %s)' % ', '.join(extra) if extra else ''
        print('%s %s: %s, %d cells, leaves %d%s' % (verdict, name, net, len(order), len(leaves), note))
        if verdict == 'FAIL':
            status = 1
    return status


def main():
    path, claims_path, section, out_dir = sys.argv[1:5]
    claims = parse_claims(claims_path, section)
    if not claims:
        sys.exit('no claims in [%s]' % section)
    netlist = Netlist(path, read_functions())
    sys.exit(prove(netlist, claims, out_dir))


if __name__ == '__main__':
    main()
