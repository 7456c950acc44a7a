#!/usr/bin/env python3
"""Copy a GDS with one top-cell instance moved or one box added, as a bad input for gds_layers.py."""

import argparse
import sys

import klayout.db as db

NAME_PROPERTY = 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", metavar="IN.gds")
    parser.add_argument("target", metavar="OUT.gds")
    parser.add_argument("--move", nargs=3, metavar=("INSTANCE", "DX_UM", "DY_UM"),
                        help="move the top-cell instance of this name (GDS property 1)")
    parser.add_argument("--box", nargs=5, metavar=("L/D", "X1_UM", "Y1_UM", "X2_UM", "Y2_UM"),
                        help="add a box to the top cell")
    args = parser.parse_args()
    if not args.move and not args.box:
        parser.error("give --move or --box")

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    if args.move:
        name, dx, dy = args.move[0], float(args.move[1]), float(args.move[2])
        found = [instance for instance in top.each_inst()
                 if instance.prop_id and instance.property(NAME_PROPERTY) == name]
        if len(found) != 1:
            sys.exit(f"gds_edit: {len(found)} instances named {name} in {top.name}")
        instance = found[0]
        before = instance.dcplx_trans.disp
        instance.transform(db.DTrans(dx, dy))
        print(f"moved {name} ({layout.cell(instance.cell_index).name}) from {before} to {instance.dcplx_trans.disp}")

    if args.box:
        layer, datatype = (int(number) for number in args.box[0].split("/"))
        box = db.DBox(*(float(value) for value in args.box[1:]))
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"added {box} on {layer}/{datatype} to {top.name}")

    layout.write(args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
