#!/usr/bin/env python3
"""Geometry of two layouts compared cell by cell and layer by layer."""

import sys

import klayout.db as db

SHOWN = 10


def compare(path_a, path_b):
    layout_a = db.Layout()
    layout_a.read(path_a)
    layout_b = db.Layout()
    layout_b.read(path_b)

    diff = db.LayoutDiff()
    found = []
    where = {"cell": "", "layer": ""}

    def note(kind, item):
        place = where["cell"] + (f" on {where['layer']}" if where["layer"] else "")
        found.append(f"{kind} in {place}: {item}")

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name
        where["layer"] = ""

    def begin_layer(layer, index_a, index_b):
        where["layer"] = str(layer)

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_dbu_differs = lambda dbu_a, dbu_b: note("dbu", f"{dbu_a} / {dbu_b}")
    diff.on_cell_in_a_only = lambda cell: note("cell only in A", cell.name)
    diff.on_cell_in_b_only = lambda cell: note("cell only in B", cell.name)
    diff.on_layer_in_a_only = lambda layer: note("layer only in A", layer)
    diff.on_layer_in_b_only = lambda layer: note("layer only in B", layer)
    diff.on_instance_in_a_only = lambda inst, prop_id: note(
        "instance only in A", f"{layout_a.cell(inst.cell_index).name} {inst.trans}")
    diff.on_instance_in_b_only = lambda inst, prop_id: note(
        "instance only in B", f"{layout_b.cell(inst.cell_index).name} {inst.trans}")
    for shape in ("polygon", "path", "box", "edge", "edge_pair", "text"):
        for side in ("a", "b"):
            setattr(diff, f"on_{shape}_in_{side}_only",
                    lambda item, prop_id, shape=shape, side=side: note(f"{shape} only in {side.upper()}", item))

    # Verbose is needed for the events to name each difference. Shapes are
    # compared as written, so a rewrite that changed a box into a polygon
    # counts as well.
    identical = diff.compare(layout_a, layout_b, db.LayoutDiff.Verbose)
    if not identical and not found:
        found.append("layouts differ in a way the events do not name")
    return found


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: gds_compare.py A.gds B.gds\n")
        return 2
    found = compare(argv[1], argv[2])
    for line in found[:SHOWN]:
        print(f"  {line}")
    print(f"GDS compare {argv[1]} {argv[2]}: {len(found)} differences")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
