#!/usr/bin/env python3
"""Compare the outline, pins, store rows and bump lattice of two lumbyn_gfp DEFs.

Usage: outline_compare.py RELEASE.def NEW.def
       outline_compare.py --reduce FULL.def OUT.def

With --reduce, the DEF is cut down to what the comparison reads (units, die,
rows, pins, stores and the M9 straps), so that the reference of an earlier
release can stay in the repository without its layout.
"""
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_sources import PAD_UM, PITCH_UM, lattice, m9_straps  # noqa: E402

NORTH_ORIENTATIONS = ["FN", "N", "FN", "N"]
SOUTH_ORIENTATIONS = ["S", "FS", "S", "FS"]


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.stores = []
        self.pins = {}
        special = []
        section = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    # ROW name site x y orient DO count BY 1 STEP step 0
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                continue
            if section == "COMPONENTS":
                store = re.match(r"\s*- (\S+) (fakeram\S*) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if store:
                    name = store.group(1).replace("\\", "")
                    self.stores.append((name, int(store.group(3)), int(store.group(4)), store.group(5)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "box": None}
                    if "POWER" not in words and "GROUND" not in words:
                        self.pins[pin["name"]] = pin
                elif words[:2] == ["+", "LAYER"] and pin["box"] is None:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    pin["layer"] = words[2]
                    pin["box"] = numbers[:4]
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    pin["origin"] = (int(words[3]), int(words[4]))
                    pin["orient"] = words[6]
            elif section == "SPECIALNETS":
                special.append(line)
        if self.units is None or self.die is None or not self.rows:
            sys.exit(f"outline_compare: no units, die or rows in {path}")
        if not self.pins:
            sys.exit(f"outline_compare: no signal pins in {path}")
        for name, pin in self.pins.items():
            if pin["box"] is None or "origin" not in pin:
                sys.exit(f"outline_compare: pin {name} has no shape or place in {path}")
            if pin["orient"] != "N":
                sys.exit(f"outline_compare: pin {name} has orientation {pin['orient']} in {path}, only N is read")
            (x, y), box = pin["origin"], pin["box"]
            pin["x"] = x + (box[0] + box[2]) / 2
            pin["y"] = y + (box[1] + box[3]) / 2
            pin["width"] = box[2] - box[0]
            pin["height"] = box[3] - box[1]
        self.straps = m9_straps([line.rstrip("\n") for line in ["SPECIALNETS\n"] + special])

        # Core from the rows. Every row has the same height, the step between row origins.
        heights = sorted({y for _, y, _, _ in self.rows})
        height = heights[1] - heights[0] if len(heights) > 1 else 0
        self.core = (min(x for x, _, _, _ in self.rows), heights[0],
                     max(x + count * step for x, _, count, step in self.rows), heights[-1] + height)

    def um(self, value):
        return value / self.units

    def box_text(self, box):
        return "({:.3f}, {:.3f}) ({:.3f}, {:.3f}), {:.3f} x {:.3f} um".format(
            *[self.um(value) for value in box], self.um(box[2] - box[0]), self.um(box[3] - box[1]))

    def edge(self, pin):
        die = self.die
        distances = [("west", pin["x"] - die[0]), ("east", die[2] - pin["x"]),
                     ("south", pin["y"] - die[1]), ("north", die[3] - pin["y"])]
        return min(distances, key=lambda item: item[1])[0]

    def edges(self):
        # West and east run south to north, north and south west to east
        sides = {"west": [], "east": [], "south": [], "north": []}
        for name, pin in self.pins.items():
            side = self.edge(pin)
            sides[side].append((pin["y"] if side in ("west", "east") else pin["x"], name))
        return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}

    def store_rows(self):
        middle = (self.core[0] + self.core[2]) / 2
        rows = {"north": [], "south": []}
        for name, x, y, orient in self.stores:
            if re.search(r"ing\w*\[\d+\]", name):
                row = "north"
            elif re.search(r"egr\w*\[\d+\]", name):
                row = "south"
            else:
                row = "other"
            rows.setdefault(row, []).append((x, name, y, orient, self.um(x - middle)))
        return {row: sorted(members) for row, members in rows.items()}

    def bumps(self):
        # The lattice of power_sources.py, with the strap under each pad or None
        die_middle = (self.die[1] + self.die[3]) / 2 / self.units
        centre = (self.die[0] + self.die[2]) / 2 / self.units
        result = {}
        for net, offset in (("VDD", 0.0), ("VSS", PITCH_UM / 2)):
            straps = self.straps.get(net, [])
            columns = lattice(self.die[0] / self.units, self.die[2] / self.units, centre + offset)
            entries = []
            for column in columns:
                for y in (die_middle - PITCH_UM, die_middle, die_middle + PITCH_UM):
                    under = [(abs(x / self.units - column), x / self.units, width / self.units)
                             for x, low, high, width in straps
                             if low / self.units <= y - PAD_UM / 2 and high / self.units >= y + PAD_UM / 2]
                    strap = min(under) if under else None
                    fits = strap is not None and strap[0] + strap[2] / 2 <= PAD_UM / 2
                    entries.append((column, y, strap[1] if strap else None, fits))
            xs = sorted({x for x, _, _, _ in straps})
            pitch = Counter(round((b - a) / self.units, 3) for a, b in zip(xs, xs[1:])).most_common(1)
            widths = Counter(round(width / self.units, 3) for _, _, _, width in straps).most_common(1)
            result[net] = {"bumps": entries, "centre": centre,
                           "pitch": pitch[0][0] if pitch else None, "width": widths[0][0] if widths else None}
        return result


def reduce(source, target):
    kept = []
    section = None
    for line in open(source):
        words = line.split()
        head = words[0] if words else ""
        if section is None:
            if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"):
                kept.append(line)
            elif head in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = head
                kept.append(line)
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            kept.append(line)
            section = None
        elif section == "PINS":
            kept.append(line)
        elif section == "COMPONENTS" and re.match(r"\s*- \S+ fakeram", line):
            kept.append(line)
        elif section == "SPECIALNETS" and (re.match(r"^\s*- ", line) or " M9 " in line or head == ";"):
            kept.append(line)
    with open(target, "w") as handle:
        handle.write(f"# Generated by flow/report/outline_compare.py --reduce from {os.path.basename(source)}\n")
        handle.writelines(kept)
        handle.write("END DESIGN\n")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--reduce":
        reduce(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    old = Layout(sys.argv[1])
    new = Layout(sys.argv[2])
    failures = []
    changes = []

    def compare(label, old_text, new_text):
        state = "same" if old_text == new_text else "changed"
        if state == "changed":
            changes.append(label)
        print(f"{label}: {state}")
        print(f"  release  {old_text}")
        print(f"  new      {new_text}")

    print(f"release  {old.path}")
    print(f"new      {new.path}")

    # Outline
    print("\nOutline")
    compare("die", old.box_text(old.die), new.box_text(new.die))
    compare("core", old.box_text(old.core), new.box_text(new.core))

    # Pin order along each edge
    print("\nPins")
    old_edges = old.edges()
    new_edges = new.edges()
    for side in ("west", "east", "north", "south"):
        before, after = old_edges[side], new_edges[side]
        if before == after:
            print(f"{side}: {len(after)} pins, same order")
        else:
            removed = [name for name in before if name not in after]
            added = [name for name in after if name not in before]
            common_before = [name for name in before if name in after]
            common_after = [name for name in after if name in before]
            moved = [a for a, b in zip(common_before, common_after) if a != b]
            failures.append(f"{side} edge pin order changed")
            print(f"FAIL {side}: {len(before)} pins before, {len(after)} now")
            if removed:
                print(f"  gone   {' '.join(removed)}")
            if added:
                print(f"  added  {' '.join(added)}")
            if moved:
                print(f"  out of order from {moved[0]}: {len(moved)} positions differ")
                first = common_before.index(moved[0])
                print(f"  release  {' '.join(common_before[first:first + 6])}")
                print(f"  new      {' '.join(common_after[first:first + 6])}")

        # Buses in bit order, in the release's direction
        buses = {}
        for position, name in enumerate(after):
            bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if bit:
                buses.setdefault(bit.group(1), []).append((position, int(bit.group(2))))
        for bus, bits in sorted(buses.items()):
            order = [index for _, index in sorted(bits)]
            if order != sorted(order) and order != sorted(order, reverse=True):
                failures.append(f"bus {bus} out of bit order")
                print(f"FAIL bus {bus} on the {side} edge is not in bit order: {order}")

    pin_shift = []
    for name in sorted(set(old.pins) & set(new.pins)):
        a, b = old.pins[name], new.pins[name]
        pin_shift.append((old.um(b["x"] - a["x"]), old.um(b["y"] - a["y"])))
    moved = sum(1 for dx, dy in pin_shift if abs(dx) > 0.0005 or abs(dy) > 0.0005)
    print(f"pin places: {moved} of {len(pin_shift)} pins moved, listed at the end")

    # Ring pairs
    print("\nRing pairs")
    for layout, label in ((old, "release"), (new, "new")):
        pairs = 0
        broken = 0
        for name, pin in sorted(layout.pins.items()):
            if not name.startswith("ring_out_"):
                continue
            partner = layout.pins.get(name.replace("ring_out_", "ring_in_", 1))
            pairs += 1
            if partner is None:
                broken += 1
                print(f"FAIL {label}: {name} has no ring input")
            elif (pin["x"] != partner["x"] or pin["width"] != partner["width"]
                  or pin["height"] != partner["height"] or pin["layer"] != partner["layer"]):
                broken += 1
                print(f"FAIL {label}: {name} at x {layout.um(pin['x']):.3f} um on {pin['layer']},"
                      f" {partner['name']} at x {layout.um(partner['x']):.3f} um on {partner['layer']}")
        if pairs == 0:
            broken += 1
            print(f"FAIL {label}: no ring output pins")
        if broken:
            failures.append(f"{broken} broken ring pairs in {label}")
        else:
            print(f"{label}: {pairs} ring outputs, each under its ring input")

    # Store rows
    print("\nStore rows (left edge from the core centre, um)")
    old_rows = old.store_rows()
    new_rows = new.store_rows()
    for row, expected in (("north", NORTH_ORIENTATIONS), ("south", SOUTH_ORIENTATIONS)):
        for layout, rows, label in ((old, old_rows, "release"), (new, new_rows, "new")):
            members = rows.get(row, [])
            orientations = [orient for _, _, _, orient, _ in members]
            if len(members) != 4 or orientations != expected:
                failures.append(f"{row} row of {label}")
                print(f"FAIL {label} {row} row: {len(members)} stores, orientations {' '.join(orientations)},"
                      f" expected {' '.join(expected)}")
        def describe(members):
            return "  ".join(f"{name.split('.')[0]} {orient} {offset:+.3f}" for _, name, _, orient, offset in members)

        compare(f"{row} row", describe(old_rows.get(row, [])), describe(new_rows.get(row, [])))
    if old_rows.get("other") or new_rows.get("other"):
        print("stores in neither row: "
              + " ".join(name for _, name, _, _, _ in old_rows.get("other", []) + new_rows.get("other", [])))

    # Bump lattice
    print(f"\nBump lattice (pitch {PITCH_UM:g} um, pad {PAD_UM:g} um, from power_sources.py)")
    old_bumps = old.bumps()
    new_bumps = new.bumps()
    for net in ("VDD", "VSS"):
        for layout, bumps, label in ((old, old_bumps, "release"), (new, new_bumps, "new")):
            unfed = [(x, y) for x, y, _, fits in bumps[net]["bumps"] if not fits]
            if unfed:
                failures.append(f"{net} bumps without a strap in {label}")
                print(f"FAIL {label} {net}: {len(unfed)} bumps without a strap under the pad, first at"
                      f" ({unfed[0][0]:.3f}, {unfed[0][1]:.3f})")
        def describe(bumps):
            columns = sorted({x for x, _, _, _ in bumps["bumps"]})
            offsets = " ".join(f"{x - bumps['centre']:+.1f}" for x in columns)
            return f"M9 straps every {bumps['pitch']} um, {bumps['width']} um wide, columns {offsets} from the die centre"

        compare(f"{net} lattice", describe(old_bumps[net]), describe(new_bumps[net]))
        for bumps, label in ((old_bumps, "release"), (new_bumps, "new")):
            print(f"  {label:8s} bumps " + " ".join(f"({x:.3f}, {y:.3f})" for x, y, _, _ in bumps[net]["bumps"]))

    # Every pin, edge by edge in the new order
    print("\nPin places (um)")
    print(f"{'pin':28s} {'edge':6s} {'release x':>10s} {'release y':>10s} {'new x':>10s} {'new y':>10s}")
    for side in ("west", "east", "north", "south"):
        for name in new_edges[side]:
            b = new.pins[name]
            a = old.pins.get(name)
            before = f"{old.um(a['x']):10.3f} {old.um(a['y']):10.3f}" if a else f"{'-':>10s} {'-':>10s}"
            print(f"{name:28s} {side:6s} {before} {new.um(b['x']):10.3f} {new.um(b['y']):10.3f}")

    print()
    print("Changed: " + (", ".join(changes) if changes else "nothing"))
    if failures:
        print(f"Outline compare: {len(failures)} failures")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print("Outline compare: pass")


if __name__ == "__main__":
    main()
