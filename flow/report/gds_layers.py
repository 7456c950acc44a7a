#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of a block for a metal-only change."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 4
LISTED = 200
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
ORIENTATIONS = {"r0": "N", "r90": "W", "r180": "S", "r270": "E", "m0": "FS", "m90": "FN"}
NAME_PROPERTY = 1


class Failed(Exception):
    pass


def default_maps():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return [os.path.join(platform, "KLayout", "asap7.lyt"),
            os.path.join(platform, "KLayout", "asap7.lyp")]


def read_map(path):
    names = {}
    if path.endswith(".lyt"):
        # The stream reader's layer_map() holds the names that the flow's
        # DEF to GDS merge wrote (M1, M1.PIN, DIEAREA and so on).
        text = open(path).read()
        for block in re.findall(r"layer_map\(([^)]*)\)", text):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", block):
                names.setdefault((int(layer), int(datatype)), name)
    elif path.endswith(".lyp"):
        # Entries read like "19   / 251   M1 pin" with the source "19/251@1".
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
            if not source or not words:
                continue
            if words[-1].lower() in PURPOSES and len(words) > 1:
                base = "_".join(words[:-1]).upper()
                name = base if words[-1].lower() == "drawing" else f"{base}.{words[-1].upper()}"
            else:
                name = "_".join(words).upper()
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    else:
        # Cadence layer map: name purpose layer datatype
        for line in open(path):
            words = line.split("#")[0].split()
            if len(words) >= 4 and words[2].isdigit() and words[3].isdigit():
                name = words[0] if words[1].lower() == "drawing" else f"{words[0]}.{words[1].upper()}"
                names.setdefault((int(words[2]), int(words[3])), name)
    return names


def layer_names(paths, required):
    names = {}
    used = []
    for path in paths:
        if not os.path.isfile(path):
            if required:
                raise SystemExit(f"gds_layers: layer map {path} not found")
            continue
        for key, name in read_map(path).items():
            names.setdefault(key, name)
        used.append(path)
    return names, used


def allowed_layers(text, names):
    by_name = collections.defaultdict(set)
    for key, name in names.items():
        by_name[name.upper()].add(key)
    allowed = set()
    for item in filter(None, (word.strip() for word in text.split(","))):
        number = re.fullmatch(r"(\d+)/(\d+)", item)
        if number:
            allowed.add((int(number.group(1)), int(number.group(2))))
        elif item.upper() in by_name:
            allowed |= by_name[item.upper()]
        else:
            raise SystemExit(f"gds_layers: --allow names {item}, which is in no layer map and is no L/D")
    return allowed


def load(path, side, top_name):
    if not os.path.isfile(path):
        raise Failed(f"{side} {path} does not exist")
    if os.path.getsize(path) == 0:
        raise Failed(f"{side} {path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failed(f"{side} {path} cannot be read: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failed(f"{side} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failed(f"{side} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise Failed(f"{side} has a layer without a GDS number ({info})")
    return layout, top


def multiplicity(layout, top):
    """Number of flat placements of each cell under the top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if counts[cell_index]:
            for instance in layout.cell(cell_index).each_inst():
                counts[instance.cell_index] += counts[cell_index] * instance.size()
    return counts


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def shape_counts(layout, counts, index):
    shapes = texts = 0
    if index is None:
        return shapes, texts
    for cell_index, placed in counts.items():
        if not placed:
            continue
        container = layout.cell(cell_index).shapes(index)
        if container.is_empty():
            continue
        cell_texts = sum(1 for _ in container.each(db.Shapes.STexts))
        texts += placed * cell_texts
        shapes += placed * (container.size() - cell_texts)
    return shapes, texts


def text_set(cell, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def mismatch(before, after):
    return sum(((before - after) + (after - before)).values())


def region(cell, index, store=None):
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.begin_shapes_rec(index), store)


def cell_layers(layout, cell):
    return {key for key, index in layers_of(layout).items() if not cell.bbox(index).empty()}


def micrometres(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def where(instance):
    position = instance.dcplx_trans.disp
    code = instance.cplx_trans.to_s().split()[0]
    place = f"({micrometres(position.x)}, {micrometres(position.y)}) {ORIENTATIONS.get(code, code)}"
    if instance.is_regular_array():
        place += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
    return place


def instances(layout, top, placed_masters):
    placed = collections.Counter()
    routing = collections.Counter()
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        if master in placed_masters:
            name = instance.property(NAME_PROPERTY) if instance.prop_id else None
            placed[(name, master, where(instance))] += 1
        else:
            routing[(master, where(instance))] += 1
    return placed, routing


def instance_changes(placed_a, placed_b):
    only_a = placed_a - placed_b
    only_b = placed_b - placed_a
    by_name_a = collections.defaultdict(list)
    by_name_b = collections.defaultdict(list)
    for key in only_a.elements():
        by_name_a[key[0]].append(key)
    for key in only_b.elements():
        by_name_b[key[0]].append(key)

    changes = []
    for name in sorted(set(by_name_a) | set(by_name_b), key=str):
        before, after = by_name_a.get(name, []), by_name_b.get(name, [])
        if name is not None and len(before) == 1 and len(after) == 1:
            (_, master_a, place_a), (_, master_b, place_b) = before[0], after[0]
            if master_a == master_b:
                changes.append(f"instance {name} ({master_a}) moved from {place_a} to {place_b}")
            else:
                changes.append(f"instance {name} {master_a} at {place_a} in BEFORE, {master_b} at {place_b} in AFTER")
            continue
        title = f"instance {name}" if name is not None else "unnamed instance"
        changes.extend(f"{title} {master} at {place} only in BEFORE" for _, master, place in before)
        changes.extend(f"{title} {master} at {place} only in AFTER" for _, master, place in after)
    return changes


def compare(args, names, say):
    failures = []
    started = time.time()

    layout_a, top_a = load(args.before, "BEFORE", args.top)
    layout_b, top_b = load(args.after, "AFTER", args.top)
    if top_a.name != top_b.name:
        raise Failed(f"top cells differ: {top_a.name} in BEFORE, {top_b.name} in AFTER")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Failed(f"database units differ: {layout_a.dbu} um in BEFORE, {layout_b.dbu} um in AFTER")
    dbu = layout_a.dbu
    say(f"top cell {top_a.name}, database unit {dbu} um, read in {time.time() - started:.1f} s")

    counts_a = multiplicity(layout_a, top_a)
    counts_b = multiplicity(layout_b, top_b)
    layers_a = layers_of(layout_a)
    layers_b = layers_of(layout_b)
    allowed = args.allowed

    def label(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    keys = sorted(set(layers_a) | set(layers_b))
    counted = {key: (shape_counts(layout_a, counts_a, layers_a.get(key)),
                     shape_counts(layout_b, counts_b, layers_b.get(key))) for key in keys}
    if not any(sum(before) for before, _ in counted.values()):
        raise Failed(f"BEFORE has no shapes under {top_a.name}")
    if not any(sum(after) for _, after in counted.values()):
        raise Failed(f"AFTER has no shapes under {top_b.name}")

    # Flattened layers
    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    changed_allowed = []
    for key in keys:
        index_a, index_b = layers_a.get(key), layers_b.get(key)
        (shapes_a, texts_a), (shapes_b, texts_b) = counted[key]
        area = 0.0
        xor_found = False
        text_diff = 0
        try:
            if shapes_a or shapes_b:
                xor = region(top_a, index_a, store) ^ region(top_b, index_b, store)
                xor_found = not xor.is_empty()
                area = xor.area() * dbu * dbu if xor_found else 0.0
            if texts_a or texts_b:
                text_diff = mismatch(text_set(top_a, index_a), text_set(top_b, index_b))
        except RuntimeError as error:
            failures.append(f"layer {label(key)} {key[0]}/{key[1]} could not be compared: {error}")
            rows.append((label(key), key, "-", "-", "-", "-", "error"))
            continue

        changed = xor_found or text_diff > 0 or shapes_a != shapes_b or texts_a != texts_b
        rows.append((label(key), key, shapes_a + texts_a, shapes_b + texts_b, f"{area:.6f}", text_diff,
                     "yes" if changed else "no"))
        if changed and key in allowed:
            changed_allowed.append(label(key))
        elif changed:
            failures.append(f"layer {label(key)} {key[0]}/{key[1]} changed (XOR {area:.6f} um2, "
                            f"shapes {shapes_a + texts_a} -> {shapes_b + texts_b}, "
                            f"texts on one side only {text_diff}), not in --allow")

    width = max(len(row[0]) for row in rows)
    say("")
    say(f"{'layer':<{width}}  {'gds':>7}  {'before':>9}  {'after':>9}  {'xor um2':>14}  {'text diff':>9}  changed")
    for name, key, before, after, area, texts, changed in rows:
        say(f"{name:<{width}}  {key[0]:>3}/{key[1]:<3}  {before:>9}  {after:>9}  {area:>14}  {texts:>9}  {changed}")
    say(f"layers compared in {time.time() - started:.1f} s")

    # Cells whose geometry lies on allowed layers alone are vias of the
    # router. Their placements are part of the routing and are checked by the
    # flattened layers above, so only the other masters are compared as
    # instances. A cell without any shape (an abstract macro) counts as placed.
    used_a = {layout_a.cell(index).name for index, placed in counts_a.items() if placed} - {top_a.name}
    used_b = {layout_b.cell(index).name for index, placed in counts_b.items() if placed} - {top_b.name}
    routing_masters = set()
    for name in used_a | used_b:
        layer_sets = [cell_layers(layout, layout.cell(name))
                      for layout, used in ((layout_a, used_a), (layout_b, used_b)) if name in used]
        if all(layers and layers <= allowed for layers in layer_sets):
            routing_masters.add(name)
    placed_masters = (used_a | used_b) - routing_masters

    # Cell definitions
    differing = []
    for name in sorted(used_a | used_b):
        if name not in used_a or name not in used_b:
            side = "BEFORE" if name in used_a else "AFTER"
            if name not in routing_masters:
                failures.append(f"cell {name} only in {side}")
            continue
        cell_a, cell_b = layout_a.cell(name), layout_b.cell(name)
        for key in sorted(cell_layers(layout_a, cell_a) | cell_layers(layout_b, cell_b)):
            index_a, index_b = layers_a.get(key), layers_b.get(key)
            same = (region(cell_a, index_a) ^ region(cell_b, index_b)).is_empty() and \
                mismatch(text_set(cell_a, index_a), text_set(cell_b, index_b)) == 0
            if not same:
                differing.append(name)
                if name not in routing_masters or key not in allowed:
                    failures.append(f"cell {name} differs on layer {label(key)} {key[0]}/{key[1]}")
    say("")
    say(f"cell definitions: {len(used_a | used_b)} compared ({len(placed_masters)} placed masters, "
        f"{len(routing_masters)} vias on allowed layers), {len(set(differing))} differ")

    # Top-cell instances
    placed_a, routing_a = instances(layout_a, top_a, placed_masters)
    placed_b, routing_b = instances(layout_b, top_b, placed_masters)
    moved = instance_changes(placed_a, placed_b)
    say(f"instances of {top_a.name}: {sum(placed_a.values())} placed cells in BEFORE, "
        f"{sum(placed_b.values())} in AFTER, {len(moved)} differ; {sum(routing_a.values())} via placements "
        f"in BEFORE, {sum(routing_b.values())} in AFTER, {mismatch(routing_a, routing_b)} differ (allowed)")

    # Only the first LISTED instances are named, because a wrong pair of
    # files would otherwise print the whole placement.
    failures.extend(moved[:LISTED])
    if len(moved) > LISTED:
        failures.append(f"instances: {len(moved) - LISTED} more differ")
    say(f"compared in {time.time() - started:.1f} s")
    return failures, changed_allowed


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer. Passes when only the --allow layers changed.")
    parser.add_argument("before", metavar="BEFORE.gds")
    parser.add_argument("after", metavar="AFTER.gds")
    parser.add_argument("--allow", required=True,
                        help="comma-separated layers that may change, by name (M1,V1,M2) or L/D")
    parser.add_argument("--out", metavar="REPORT.txt", help="also write the report to this file")
    parser.add_argument("--top", help="top cell, where a file holds several")
    parser.add_argument("--layer-map", action="append", metavar="FILE",
                        help=".lyt, .lyp or Cadence layer map for layer names (default: the platform's .lyt and .lyp)")
    args = parser.parse_args()

    names, used = layer_names(args.layer_map or default_maps(), bool(args.layer_map))
    args.allowed = allowed_layers(args.allow, names)

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    say(f"GDS layers: BEFORE {args.before}")
    say(f"            AFTER  {args.after}")
    say(f"layer names from {', '.join(used) if used else 'no map (L/D only)'}")
    say("allowed: " + ", ".join(f"{names.get(key, '')} {key[0]}/{key[1]}".strip() for key in sorted(args.allowed)))
    say("compared: the merged polygons of each layer, flattened under the top cell, by XOR, and the shape "
        "counts; texts by string and position; each cell definition layer by layer; the top cell's "
        "instances of placed cells by name (GDS property 1), master, origin and orientation. Vias are "
        "compared through their layers. Other properties, such as net names, are not compared.")

    try:
        failures, changed = compare(args, names, say)
    except Failed as error:
        failures, changed = [str(error)], []

    say("")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"GDS layers FAIL: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}")
    else:
        say(f"GDS layers PASS: changed {', '.join(changed) if changed else 'none'}; every other layer, "
            "the instances and the cell definitions identical")

    if args.out:
        with open(args.out, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
