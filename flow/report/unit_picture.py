#!/usr/bin/env python3
"""Draw the placed cells of lumbyn_gfp coloured by unit, from the CSV of unit_picture.tcl.

Usage: unit_picture.py CELLS.csv OUT.png
"""
import csv
import re
import sys

import numpy as np

from png_canvas import rectangle, text, text_width, write_png

PIXELS_PER_UM = 4
SUBPIXELS = 4
MARGIN = 36
TITLE_HEIGHT = 34
LEGEND_GAP = 24
LEGEND_PITCH = 20
TICK = 10
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (212, 212, 212)
MARK = 9

# Colour groups, in legend order: the mapper, the demapper, then the rest
GROUPS = [
    ("parser", (0, 115, 105)),
    ("ingress 0", (16, 42, 120)),
    ("ingress 1", (40, 100, 215)),
    ("ingress 2", (0, 165, 215)),
    ("ingress 3", (125, 160, 250)),
    ("packer", (120, 215, 185)),
    ("cHEC hunt", (35, 150, 55)),
    ("deframer", (115, 85, 205)),
    ("egress 0", (130, 60, 10)),
    ("egress 1", (215, 95, 0)),
    ("egress 2", (245, 150, 40)),
    ("egress 3", (245, 200, 95)),
    ("reader", (175, 195, 45)),
    ("encoder", (150, 0, 55)),
    ("counters", (95, 105, 120)),
    ("ring node", (150, 40, 165)),
    ("OCC", (225, 0, 0)),
    ("clock tree", (25, 25, 25)),
    ("clock gate", (255, 0, 200)),
    ("spare cell", (255, 235, 0)),
    ("spare cell in use", (0, 200, 255)),
    ("spare cell, release 2.2", (0, 215, 0)),
    ("repair, other", GREY),
]
GROUP_INDEX = {name: index + 1 for index, (name, _) in enumerate(GROUPS)}
COLOURS = dict(GROUPS)
UNITS = {
    "u_parser": "parser",
    "u_packer": "packer",
    "u_hunt": "cHEC hunt",
    "u_deframer": "deframer",
    "u_reader": "reader",
    "u_encoder": "encoder",
    "u_core_counters": "counters",
    "u_cli_counters": "counters",
    "u_ring": "ring node",
}

PIN_GROUPS = [
    ("client pins", r"cli_", (0, 135, 135)),
    ("line pins", r"line_", (120, 120, 0)),
    ("ring pins", r"ring_", (150, 40, 165)),
    ("scan pins", r"scan_|test_mode", (235, 90, 170)),
    ("clock, reset", r"clk_|rst_", BLACK),
]


def group(kind, unit):
    if kind == "clock":
        return "clock tree"
    if kind == "gate":
        return "clock gate"
    if kind == "spare":
        return "spare cell"
    if kind == "spare_used":
        return "spare cell in use"
    if kind == "spare_start":
        return "spare cell, release 2.2"
    if kind != "logic":
        return "repair, other"
    lane = re.fullmatch(r"u_(ing|egr)\[(\d)\]", unit)
    if lane:
        return ("ingress " if lane.group(1) == "ing" else "egress ") + lane.group(2)
    if unit.startswith("u_occ_"):
        return "OCC"
    return UNITS.get(unit, "repair, other")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    cells_path, out_path = sys.argv[1:]

    die = None
    stores = []
    pins = []
    cells = []
    for row in csv.DictReader(open(cells_path)):
        box = [float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")]
        if row["kind"] == "die":
            block = row["name"]
            die = box
        elif row["kind"] == "store":
            stores.append((row["unit"], box))
        elif row["kind"] == "pin":
            pins.append((row["name"], box))
        else:
            cells.append((row["kind"], row["unit"], box))
    if die is None or not cells:
        sys.exit(f"unit_picture: no die or no cells in {cells_path}")

    columns = int(np.ceil((die[2] - die[0]) * PIXELS_PER_UM))
    rows = int(np.ceil((die[3] - die[1]) * PIXELS_PER_UM))

    # Cell map
    # Each pixel takes the group that covers most of it, on a grid four times finer, and stays
    # white when cells cover less than a quarter of it. Clock tree and OCC cells are drawn
    # again on top at their own size, since most of them are single cells among logic, and
    # each OCC cell gets a frame as well. Clock gates and spare cells are marked last.
    scale = PIXELS_PER_UM * SUBPIXELS
    fine = np.zeros((rows * SUBPIXELS, columns * SUBPIXELS), dtype=np.uint8)
    counts = {name: 0 for name, _ in GROUPS}
    on_top = []
    marked = []
    for kind, unit, (x0, y0, x1, y1) in cells:
        name = group(kind, unit)
        counts[name] += 1
        left = int(round((x0 - die[0]) * scale))
        right = max(int(round((x1 - die[0]) * scale)), left + 1)
        bottom = int(round((y0 - die[1]) * scale))
        top = max(int(round((y1 - die[1]) * scale)), bottom + 1)
        fine[bottom:top, left:right] = GROUP_INDEX[name]
        if name in ("clock tree", "OCC"):
            on_top.append((name, x0, y0, x1, y1))
        elif name in ("clock gate", "spare cell", "spare cell in use", "spare cell, release 2.2"):
            marked.append((name, x0, y0, x1, y1))

    blocks = fine.reshape(rows, SUBPIXELS, columns, SUBPIXELS).transpose(0, 2, 1, 3).reshape(rows, columns, -1)
    votes = np.stack([(blocks == index).sum(axis=2) for index in range(len(GROUPS) + 1)])
    votes[0] = np.where(votes[0] <= SUBPIXELS * SUBPIXELS * 3 // 4, 0, SUBPIXELS * SUBPIXELS)
    palette = np.array([WHITE] + [rgb for _, rgb in GROUPS], dtype=np.uint8)
    cell_map = palette[np.argmax(votes, axis=0)][::-1]

    labels = [name for name, _ in GROUPS] + ["store"] + [name for name, _, _ in PIN_GROUPS]
    legend_width = 30 + max(text_width(label) for label in labels) + 8
    height = TITLE_HEIGHT + rows + 2 * MARGIN
    width = columns + MARGIN + LEGEND_GAP + legend_width + MARGIN // 2
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    origin_y = TITLE_HEIGHT + MARGIN
    image[origin_y:origin_y + rows, MARGIN:MARGIN + columns] = cell_map

    def pixel(x, y):
        return (MARGIN + int(round((x - die[0]) * PIXELS_PER_UM)),
                origin_y + rows - 1 - int(round((y - die[1]) * PIXELS_PER_UM)))

    for name, x0, y0, x1, y1 in on_top:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        image[top:bottom + 1, left:max(right, left + 1)] = COLOURS[name]
        if name == "OCC":
            rectangle(image, left - 3, top - 3, max(right, left + 1) + 2, bottom + 3, COLOURS[name])

    # Stores and die
    for unit, (x0, y0, x1, y1) in stores:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        image[top:bottom + 1, left:right + 1] = WHITE
        rectangle(image, left, top, right, bottom, BLACK)
        rectangle(image, left + 1, top + 1, right - 1, bottom - 1, BLACK)
        lane = re.fullmatch(r"(u_\w+)(\[\d+\])", unit)
        lines = [lane.group(1), lane.group(2)] if lane else [unit]
        middle = (top + bottom) // 2 - 8 * len(lines)
        for number, line in enumerate(lines):
            text(image, (left + right) // 2 - text_width(line) // 2, middle + 18 * number, line)
    rectangle(image, MARGIN - 1, origin_y - 1, MARGIN + columns, origin_y + rows, BLACK)

    # Clock gates and spare cells, on top of everything
    # Each cell gets a square of at least MARK pixels with a black edge. The edges go down
    # first, so that the marks of neighbouring cells (a spare group) merge into one patch.
    marks = []
    marked.sort(key=lambda mark: ("spare cell in use", "spare cell, release 2.2").index(mark[0]) + 1
                if mark[0] in ("spare cell in use", "spare cell, release 2.2") else 0)
    for name, x0, y0, x1, y1 in marked:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        middle_x = (left + right) // 2
        middle_y = (top + bottom) // 2
        marks.append((COLOURS[name], min(left, middle_x - MARK // 2), min(top, middle_y - MARK // 2),
                      max(right, middle_x + MARK // 2), max(bottom, middle_y + MARK // 2)))
    for _, left, top, right, bottom in marks:
        image[top - 1:bottom + 2, left - 1:right + 2] = BLACK
    for rgb, left, top, right, bottom in marks:
        image[top:bottom + 1, left:right + 1] = rgb

    # Pin ticks, outward from the nearest die edge
    for name, (x0, y0, x1, y1) in pins:
        rgb = next((colour for _, pattern, colour in PIN_GROUPS if re.match(pattern, name)), GREY)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        edge = min(("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y),
                   key=lambda item: item[1])[0]
        px, py = pixel(x, y)
        if edge == "west":
            image[py, MARGIN - 2 - TICK:MARGIN - 2] = rgb
        elif edge == "east":
            image[py, MARGIN + columns + 2:MARGIN + columns + 2 + TICK] = rgb
        elif edge == "north":
            image[origin_y - 2 - TICK:origin_y - 2, px] = rgb
        else:
            image[origin_y + rows + 2:origin_y + rows + 2 + TICK, px] = rgb

    # Legend
    left = MARGIN + columns + LEGEND_GAP
    y = origin_y
    for name, rgb in GROUPS:
        if counts[name] == 0:
            continue
        image[y:y + 14, left:left + 22] = rgb
        rectangle(image, left, y, left + 21, y + 13, BLACK)
        text(image, left + 30, y, name)
        y += LEGEND_PITCH
    image[y:y + 14, left:left + 22] = WHITE
    rectangle(image, left, y, left + 21, y + 13, BLACK)
    rectangle(image, left + 1, y + 1, left + 20, y + 12, BLACK)
    text(image, left + 30, y, "store")
    y += LEGEND_PITCH * 3 // 2
    for name, _, rgb in PIN_GROUPS:
        image[y + 6:y + 8, left:left + 22] = rgb
        text(image, left + 30, y, name)
        y += LEGEND_PITCH
    if y > height:
        sys.exit(f"unit_picture: the legend needs {y} pixels, the picture has {height}")

    total = len(cells)
    unknown = sum(1 for _, unit, _ in cells if unit == "")
    title = f"{block}: {len(cells):,} placed cells by unit, {unknown:,} without a unit ({100.0 * unknown / total:.2f}%)"
    text(image, MARGIN, 12, title)
    write_png(out_path, image)
    for name, _ in GROUPS:
        print(f"unit_picture: {counts[name]:6d} {name}")
    print(f"unit_picture: {unknown} of {total} cells without a unit ({100.0 * unknown / total:.2f}%), wrote {out_path}")


if __name__ == "__main__":
    main()
