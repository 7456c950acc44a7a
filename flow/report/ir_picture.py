#!/usr/bin/env python3
"""Draw a rail's static IR drop map as a PNG from the instance voltage file of ir_map.tcl.

Usage: ir_picture.py NET VOLTAGE.csv OUTLINE.csv SOURCES.toml OUT.png [--scale-mv MV]
"""
import csv
import re
import sys

import numpy as np

from png_canvas import rectangle, text, write_png

SUPPLY_V = 0.7
LIMIT_PCT = 3.0
PIXELS_PER_UM = 4
MARGIN = 40
LEGEND_WIDTH = 110

# Colour scale stops, from no drop to the top of the scale
STOPS = [(0.0, (20, 20, 120)), (0.25, (0, 110, 230)), (0.5, (0, 190, 120)),
         (0.75, (240, 210, 0)), (1.0, (210, 0, 0))]

def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    result = np.zeros(fraction.shape + (3,))
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        inside = (fraction >= low) & (fraction <= high)
        t = ((fraction - low) / (high - low))[inside][:, None]
        result[inside] = np.array(low_rgb) * (1 - t) + np.array(high_rgb) * t
    return result.astype(np.uint8)

def main():
    args = sys.argv[1:]
    scale_mv = None
    if "--scale-mv" in args:
        index = args.index("--scale-mv")
        scale_mv = float(args[index + 1])
        del args[index:index + 2]
    if len(args) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    net, voltage_path, outline_path, sources_path, out_path = args
    reference = SUPPLY_V if net == "VDD" else 0.0

    outlines = {row["name"]: [float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")]
                for row in csv.DictReader(open(outline_path))}
    die = outlines.pop("die")
    points = []
    store_drop = {}
    for row in csv.DictReader(open(voltage_path)):
        name = row["Instance"].replace("\\", "")
        drop = abs(float(row["Voltage"]) - reference) * 1e3
        if name in outlines:
            store_drop[name] = max(drop, store_drop.get(name, 0.0))
        else:
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_picture: no voltages in {voltage_path}")
    points = np.array(points)
    worst = max(points[:, 2].max(), max(store_drop.values(), default=0.0))
    limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1e3
    top_mv = scale_mv or max(worst, limit_mv)

    # Worst drop in each square micron
    columns = int(np.ceil(die[2] - die[0]))
    rows = int(np.ceil(die[3] - die[1]))
    grid = np.full((rows, columns), np.nan)
    xs = np.clip((points[:, 0] - die[0]).astype(int), 0, columns - 1)
    ys = np.clip((points[:, 1] - die[1]).astype(int), 0, rows - 1)
    order = np.argsort(points[:, 2])
    grid[ys[order], xs[order]] = points[order, 2]

    # Gaps between cells take their neighbours' worst value
    for _ in range(12):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = np.where(np.all(np.isnan(neighbours), axis=0), np.nan, np.nanmax(
            np.where(np.isnan(neighbours), -1.0, neighbours), axis=0))
        grid = np.where(empty, filled, grid)

    # Each store shows the voltage at its own supply pins
    for name, drop in store_drop.items():
        x0, y0, x1, y1 = outlines[name]
        grid[int(y0 - die[1]):int(np.ceil(y1 - die[1])), int(x0 - die[0]):int(np.ceil(x1 - die[0]))] = drop

    map_rgb = colour(np.nan_to_num(grid, nan=0.0) / top_mv)
    map_rgb[np.isnan(grid)] = (200, 200, 200)
    map_rgb = np.repeat(np.repeat(map_rgb[::-1], PIXELS_PER_UM, axis=0), PIXELS_PER_UM, axis=1)

    height = rows * PIXELS_PER_UM + 2 * MARGIN
    width = columns * PIXELS_PER_UM + 2 * MARGIN + LEGEND_WIDTH
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    image[MARGIN:MARGIN + rows * PIXELS_PER_UM, MARGIN:MARGIN + columns * PIXELS_PER_UM] = map_rgb

    def pixel(x, y):
        return (MARGIN + int(round((x - die[0]) * PIXELS_PER_UM)),
                MARGIN + rows * PIXELS_PER_UM - 1 - int(round((y - die[1]) * PIXELS_PER_UM)))

    # Stores and feed points
    for x0, y0, x1, y1 in outlines.values():
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        rectangle(image, left, top, right, bottom, (255, 255, 255))
    sources = re.search(rf"sources\.{net} = \[(.*)\]", open(sources_path).read())
    if sources:
        for x, y in re.findall(r'\["\w+", ([-\d.]+), ([-\d.]+)\]', sources.group(1)):
            px, py = pixel(float(x), float(y))
            image[py - 2:py + 3, px - 2:px + 3] = (0, 0, 0)
            image[py - 1:py + 2, px - 1:px + 2] = (255, 255, 255)
    rectangle(image, MARGIN - 1, MARGIN - 1, MARGIN + columns * PIXELS_PER_UM, MARGIN + rows * PIXELS_PER_UM, (0, 0, 0))

    # Legend
    bar_left = MARGIN + columns * PIXELS_PER_UM + 20
    bar_top = MARGIN
    bar_height = rows * PIXELS_PER_UM
    fractions = np.linspace(1.0, 0.0, bar_height)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + 20] = colour(fractions)[:, None, :]
    rectangle(image, bar_left - 1, bar_top - 1, bar_left + 20, bar_top + bar_height, (0, 0, 0))
    for step in range(6):
        value = top_mv * step / 5
        y = bar_top + bar_height - 1 - int(round(step / 5 * (bar_height - 1)))
        image[y, bar_left + 20:bar_left + 26] = (0, 0, 0)
        text(image, bar_left + 30, y - 7, f"{value:.1f}")
    limit_y = bar_top + bar_height - 1 - int(round(min(limit_mv / top_mv, 1.0) * (bar_height - 1)))
    image[limit_y, bar_left - 6:bar_left + 20] = (0, 0, 0)
    text(image, bar_left - 4, bar_top + bar_height + 12, "mV")
    text(image, MARGIN, 10, f"{net}  max {worst:.1f} mV  {worst / (SUPPLY_V * 1e3) * 100:.2f}%  limit {limit_mv:.1f}")
    write_png(out_path, image)
    print(f"ir_picture: {net} worst {worst:.2f} mV, wrote {out_path}")

if __name__ == "__main__":
    main()
