#!/usr/bin/env python3
"""Write the [frozen] table of the ECO's sign-off configuration from the ECO
stage's list of cells.

Usage: frozen_except.py CELLS.txt STAGE.log OUT.toml

CELLS.txt is the stage's report of added, removed and changed cells, and
STAGE.log its log, which names the tie cells that drove nothing. Every
removed cell that is not fill goes under except, grouped by why it went:
registers that the changed RTL no longer has, tie cells without a load, and
gates of the old acceptance logic that the netlist step replaced.
"""
import re
import sys

FILL = re.compile(r'^(FILLER|DECAP)')

cells_path, log_path, out_path = sys.argv[1:4]
log = open(log_path).read()
dead = set(re.findall(r'^Dead tie removed: (\S+)', log, re.M))
summary = re.search(r'^Dead ties: (\d+) removed', log, re.M)
if summary is None or int(summary.group(1)) != len(dead):
    raise SystemExit(f'frozen_except: {log_path} has no dead tie summary that matches its list')
registers, ties, gates = [], [], []
for line in open(cells_path):
    fields = line.split()
    if not fields or fields[0] != 'removed':
        continue
    name, master = fields[1].replace('\\', ''), fields[2]
    if FILL.match(master):
        continue
    if master.startswith('SDF') or master.startswith('DFF'):
        registers.append(name)
    elif name in dead:
        ties.append(name)
    else:
        gates.append(name)

if not registers or not gates or len(ties) != len(dead):
    raise SystemExit(f'frozen_except: {cells_path} and {log_path} do not give registers, gates '
                     f'and every dead tie ({len(ties)} of {len(dead)} found)')


def block(comment, names):
    lines = [f'  # {comment}']
    lines += [f'  "{name}",' for name in sorted(names)]
    return '\n'.join(lines)


with open(out_path, 'w') as out:
    out.write('# Written by eco/frozen_except.py from the ECO stage\'s list of cells; do not edit.\n')
    out.write('[frozen]\n')
    out.write('start = "build/flow/results/final.def"\n')
    out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    out.write('reason = "the ECO changes the deframer\'s frame acceptance on the routed design of release 1.1"\n')
    out.write('except = [\n')
    out.write(block('registers of the removed four-word margin (ck_need_near, ck_need_all_near)', registers) + '\n')
    out.write(block('tie cells without a load, left by the scan output step of release 1.1', ties) + '\n')
    out.write(block('gates and ties of the old acceptance logic that the changed netlist no longer needs', gates) + '\n')
    out.write(']\n')
print(f'frozen_except: {len(registers)} registers, {len(ties)} ties, {len(gates)} gates')
