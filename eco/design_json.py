#!/usr/bin/env python3
"""Write the ECO's design description: the patched copy's design.json with its
sources, bench and model named from the project's root.

Usage: design_json.py SRC/design.json PREFIX OUT.json
"""
import json
import sys

source, prefix, out = sys.argv[1:4]
design = json.load(open(source))
design['files'] = [prefix + name for name in design['files']]
design['inc'] = [prefix + name for name in design['inc']]
design['bench']['files'] = [prefix + name for name in design['bench']['files']]
design['bench']['inc'] = [prefix + name for name in design['bench']['inc']]
design['model'] = prefix + design['model']
with open(out, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
