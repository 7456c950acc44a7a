#!/usr/bin/env python3
"""Windows of the die that hold a cell or a wire that an ECO added or changed.

Usage: eco_windows.py START.def FINAL.def LEF [LEF ...]

The die is split into 10 um windows, rounded up, as sign-off's drc splits it.
A cell counts if FINAL.def has it and START.def has not, or has it with
another cell or place, fill included. A net counts if its routing differs,
and each of its segments and vias in FINAL.def marks the windows it touches.
Windows are listed as column,row, the way drc_windows.py lists them.
"""
import math
import re
import sys

WINDOW_UM = 10.0
NUMBER = r'(-?\d+(?:\.\d+)?)'


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    components = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \) (\w+)', section, re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    nets = {}
    section = text[text.index('\nNETS'):text.index('END NETS')]
    for entry in re.split(r'\n\s*- ', section)[1:]:
        name = entry.split(None, 1)[0]
        routing = entry.split('+ ROUTED', 1)[1] if '+ ROUTED' in entry else ''
        nets[name] = routing.split(';')[0]
    return units, die, components, nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'MACRO (\S+).*?SIZE ' + NUMBER + ' BY ' + NUMBER, text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def points(routing):
    last = [0, 0]
    for x, y in re.findall(r'\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)', routing):
        last = [last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)]
        yield tuple(last)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    units, die, start_cells, start_nets = read_def(sys.argv[1])
    _, _, final_cells, final_nets = read_def(sys.argv[2])
    sizes = read_sizes(sys.argv[3:])
    die_x, die_y = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, rows = math.ceil(die_x / WINDOW_UM), math.ceil(die_y / WINDOW_UM)
    pitch_x, pitch_y = die_x / columns, die_y / rows

    def windows_of_box(x0, y0, x1, y1):
        return {(column, row)
                for column in range(int(x0 // pitch_x), int(min(x1, die_x - 1e-6) // pitch_x) + 1)
                for row in range(int(y0 // pitch_y), int(min(y1, die_y - 1e-6) // pitch_y) + 1)}

    cell_windows = set()
    cells = [name for name, place in final_cells.items() if start_cells.get(name) != place]
    for name in cells:
        master, x, y, _ = final_cells[name]
        if master not in sizes:
            sys.exit(f'{master}: no size in the LEF files')
        width, height = sizes[master]
        cell_windows |= windows_of_box(x / units, y / units, x / units + width, y / units + height)

    wire_windows = set()
    nets = [name for name, routing in final_nets.items() if start_nets.get(name) != routing]
    for name in nets:
        for piece in re.split(r'\sNEW\s', final_nets[name]):
            path = list(points(piece))
            for x, y in path:
                wire_windows |= windows_of_box(x / units, y / units, x / units, y / units)
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                wire_windows |= windows_of_box(min(x0, x1) / units, min(y0, y1) / units,
                                               max(x0, x1) / units, max(y0, y1) / units)

    union = cell_windows | wire_windows
    print(f'cells: {len(cells)} added or changed in {len(cell_windows)} windows')
    print(f'nets: {len(nets)} routed differently in {len(wire_windows)} windows')
    print(f'union: {len(union)} of {columns * rows} windows: ' + ' '.join(f'{x},{y}' for x, y in sorted(union)))


if __name__ == '__main__':
    main()
