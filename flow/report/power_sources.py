#!/usr/bin/env python3
"""Write the IR analysis feed points of the sign-off configuration from a routed DEF.

Both rails use the same three bump rows, at the die's centre line and 40 um above and
below it. Along a row the VDD bumps stand 40 um apart, one of them on the die's
vertical centre, and the VSS bumps are offset 20 um from them, so each rail is
symmetric about the centre and VSS has one more column. A bump lands on a 16 um pad and feeds the M9 strap
of its net under it at five points 4 um apart.
Usage: power_sources.py [--nearest | --offset DX DY] FINAL.def OUT.toml
--nearest feeds a bump that has no strap of its net under its pad at the
nearest one instead of failing, to judge an older grid against this map.
--offset shifts the bump lattice by DX and DY um, as a slice elsewhere in the
column or a column placed elsewhere on the top sees it.
"""
import argparse
import math
import re
import sys

PITCH_UM = 40.0
PAD_UM = 16.0
PAD_STEP_UM = 4.0

def m9_straps(lines):
    straps = {}
    net = None
    in_special = False
    for line in lines:
        if line.strip().startswith("SPECIALNETS"):
            in_special = True
            continue
        if line.strip().startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        header = re.match(r"^\s*- (\S+)", line)
        if header:
            net = header.group(1)
            continue
        wire = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
        if not wire or net not in ("VDD", "VSS"):
            continue
        width, x, y0 = int(wire.group(1)), int(wire.group(2)), int(wire.group(3))
        if wire.group(4) != "*" and int(wire.group(4)) != x:
            continue
        y1 = int(wire.group(5)) if wire.group(5) != "*" else y0
        straps.setdefault(net, []).append((x, min(y0, y1), max(y0, y1), width))
    return straps

def lattice(low, high, centre):
    # Every pad of the lattice through centre that lies wholly inside [low, high]
    count = int((high - low + abs(centre - (low + high) / 2)) // PITCH_UM) + 1
    places = [centre + k * PITCH_UM for k in range(-count, count + 1)]
    return [place for place in places if place - PAD_UM / 2 >= low and place + PAD_UM / 2 <= high]

def pad_steps():
    steps = []
    step = -PAD_UM / 2
    while step <= PAD_UM / 2:
        steps.append(step)
        step += PAD_STEP_UM
    return steps

def release_points(net, column, y, straps, units, nearest):
    under = [(abs((x / units) - column), x, width) for x, low, high, width in straps
             if low / units <= y - PAD_UM / 2 and high / units >= y + PAD_UM / 2]
    if not under:
        sys.exit(f"power_sources: no {net} M9 strap spans the bump at ({column:.3f}, {y:.3f})")
    distance, x, width = min(under)
    moved = distance + width / units / 2 > PAD_UM / 2
    if moved:
        message = (f"power_sources: {net} bump at ({column:.3f}, {y:.3f}) has no strap under its pad,"
                   f" nearest at x = {x / units:.3f}")
        if not nearest:
            sys.exit(message)
        print(message)
    return [(x / units, y + step) for step in pad_steps()], moved

def shifted_points(net, column, y, straps, units):
    # A shifted pad feeds the strap of its net whose centre line lies under the
    # pad nearest the pad's centre, at those of the five points that are on it.
    # Near the ends of the straps that can be fewer than five, or none.
    under = [(abs(x / units - column), x, low, high) for x, low, high, width in straps
             if abs(x / units - column) <= PAD_UM / 2
             and low / units <= y + PAD_UM / 2 and high / units >= y - PAD_UM / 2]
    if not under:
        print(f"power_sources: {net} bump at ({column:.3f}, {y:.3f}) has no strap of its net under its pad, left out")
        return []
    distance, x, low, high = min(under)
    points = [(x / units, y + step) for step in pad_steps() if low / units <= y + step <= high / units]
    if len(points) < len(pad_steps()):
        print(f"power_sources: {net} bump at ({column:.3f}, {y:.3f}) fed at {len(points)} points,"
              f" where its strap ends under the pad")
    return points

def main():
    parser = argparse.ArgumentParser(description="Write the IR feed points of the bump map from a routed DEF.")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--nearest", action="store_true")
    choice.add_argument("--offset", nargs=2, type=float, metavar=("DX", "DY"))
    parser.add_argument("def_path", metavar="FINAL.def")
    parser.add_argument("out_path", metavar="OUT.toml")
    args = parser.parse_args()
    if args.offset and not all(math.isfinite(value) for value in args.offset):
        sys.exit("power_sources: the offset must be two finite numbers in um")
    dx, dy = args.offset if args.offset else (0.0, 0.0)

    lines = open(args.def_path).read().splitlines()
    head = "\n".join(lines[:40])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    die_width = (die[2] - die[0]) / units
    die_middle = (die[1] + die[3]) / 2 / units
    straps = m9_straps(lines)
    if set(straps) != {"VDD", "VSS"}:
        sys.exit("power_sources: no vertical M9 straps found for both VDD and VSS")

    if args.offset:
        out = ["# Feed points of the static IR analysis with the bump lattice shifted by",
               f"# ({dx:.3f}, {dy:.3f}) um and continued across the die. Pads that cross the",
               "# die's edge are left out. Generated by flow/report/power_sources.py --offset;",
               "# not the sign-off configuration."]
    else:
        out = ["# Feed points of the static IR analysis: three bump rows common to both",
               "# rails, VDD bumps 40 um apart along a row and VSS offset by 20 um, each",
               "# fed at five points along the M9 strap under its 16 um pad. Generated by",
               "# flow/report/power_sources.py from the routed DEF; run it again when the",
               "# floorplan or the grid changes."]
    out.append("[power]")

    # Rows of the lattice
    # The sign-off map has exactly its three rows, and a shifted lattice takes
    # every row whose pads fit on the die.
    if args.offset:
        rows = lattice(die[1] / units, die[3] / units, die_middle + dy)
    else:
        rows = [die_middle + row_offset for row_offset in (-PITCH_UM, 0.0, PITCH_UM)]
    misses = 0
    for net, column_offset in (("VDD", 0.0), ("VSS", PITCH_UM / 2)):
        points = []
        bumps = 0
        columns = lattice(die[0] / units, die[2] / units, die[0] / units + die_width / 2 + column_offset + dx)
        for column in columns:
            for y in rows:
                if args.offset:
                    fed = shifted_points(net, column, y, straps[net], units)
                else:
                    fed, moved = release_points(net, column, y, straps[net], units, args.nearest)
                    misses += moved
                bumps += bool(fed)
                points += [f'["M9", {x:.3f}, {py:.3f}]' for x, py in fed]
        if not points:
            sys.exit(f"power_sources: no feed point on {net}")
        print(f"power_sources: {net} fed by {bumps} bumps at {len(points)} points")
        out.append(f"sources.{net} = [{', '.join(points)}]")
    open(args.out_path, "w").write("\n".join(out) + "\n")
    print(f"power_sources: wrote {args.out_path}" + (f", {misses} bumps moved to the nearest strap" if misses else ""))

if __name__ == "__main__":
    main()
