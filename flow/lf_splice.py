#!/usr/bin/env python3
"""Release 2.1: the mapped DEF with the changed nets' routing from the scratch route.

Usage: lf_splice.py MAPPED.def SCRATCH.def CHANGED_NETS OUT.def

Every changed net's entry in the NETS section of MAPPED is replaced by its entry
in SCRATCH, which must be routed and have the same connections. Nothing else
in MAPPED changes.
"""
import re
import sys


def net_entries(lines):
    """Entries of the NETS section: name -> (first line, last line) and the text."""
    start = next(i for i, line in enumerate(lines) if re.match(r'NETS \d+ ;', line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    entries = {}
    i = start + 1
    while i < end:
        match = re.match(r'\s*- (\S+)', lines[i])
        if not match:
            raise SystemExit(f'unread line {i + 1} in NETS: {lines[i].rstrip()}')
        first = i
        while not lines[i].rstrip().endswith(';'):
            i += 1
        entries[match.group(1)] = (first, i)
        i += 1
    return entries


def connections(text):
    return sorted(re.findall(r'\( (\S+) (\S+) \)', text.split('+')[0]))


mapped_path, scratch_path, changed_path, out_path = sys.argv[1:5]
mapped = open(mapped_path).readlines()
scratch = open(scratch_path).readlines()
changed = [name.strip() for name in open(changed_path) if name.strip()]

mapped_nets = net_entries(mapped)
scratch_nets = net_entries(scratch)
replace = {}
for name in changed:
    if name not in mapped_nets or name not in scratch_nets:
        raise SystemExit(f'net {name} is missing from {"the mapped" if name not in mapped_nets else "the scratch"} DEF')
    first, last = mapped_nets[name]
    old = ''.join(mapped[first:last + 1])
    s_first, s_last = scratch_nets[name]
    new = ''.join(scratch[s_first:s_last + 1])
    if connections(old) != connections(new):
        raise SystemExit(f'net {name} has other connections in the scratch DEF')
    if '+ ROUTED' not in new:
        raise SystemExit(f'net {name} is not routed in the scratch DEF')
    replace[first] = (last, new)

with open(out_path, 'w') as out:
    i = 0
    while i < len(mapped):
        if i in replace:
            last, new = replace[i]
            out.write(new)
            i = last + 1
        else:
            out.write(mapped[i])
            i += 1
print(f'Release 2.1 splice: {len(replace)} nets take their routing from the scratch route')
