"""Congestion map"""


import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the global router's usage by tile, supply straps and macros counted, from the heat map that flow/scripts/congestion.tcl dumps.")
parser.add_argument("--csv", required=True, help="heat map dumped by flow/scripts/congestion.tcl")
parser.add_argument("--png", required=True, help="picture to write")
parser.add_argument("--title", default="", help="first line of the picture's title")
parser.add_argument("--tile", type=float, default=0.0, help="tile edge in um (default: the die's longer edge / 100)")
parser.add_argument("--box", action="append", default=[], help="NAME=X0,Y0,X1,Y1 in um: report its mean usage")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()


def fail(message):
    print(f"CONGESTION MAP FAIL: {message}", flush=True)
    sys.exit(1)


if not os.path.isfile(args.csv):
    fail(f"{args.csv} does not exist")
cells = []
with open(args.csv) as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None or [name.strip() for name in header[:4]] != ["x0", "y0", "x1", "y1"]:
        fail(f"{args.csv} has no x0,y0,x1,y1 header")
    for line, row in enumerate(reader, start=2):
        try:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
        except ValueError:
            fail(f"{args.csv} line {line} does not parse: {row}")
        cells.append((x0, y0, x1, y1, value))
if not cells:
    fail(f"{args.csv} holds no cells")
die = (min(c[0] for c in cells), min(c[1] for c in cells), max(c[2] for c in cells), max(c[3] for c in cells))
width = die[2] - die[0]
height = die[3] - die[1]
tile = args.tile or max(width, height) / 100

# Average the cells over each tile, weighted by area
sums = {}
for x0, y0, x1, y1, value in cells:
    area = (x1 - x0) * (y1 - y0)
    key = (int(((x0 + x1) / 2 - die[0]) // tile), int(((y0 + y1) / 2 - die[1]) // tile))
    total, weight = sums.get(key, (0.0, 0.0))
    sums[key] = (total + value * area, weight + area)
tiles = {key: total / weight for key, (total, weight) in sums.items() if weight > 0}

bands = 11
counts = [0] * bands
for value in tiles.values():
    counts[min(bands - 1, int(value // 10))] += 1
print(f"congestion_map: {len(cells)} cells, {len(tiles)} tiles of {tile:.2f} um, die {width:.2f} x {height:.2f} um")
for band, count in enumerate(counts):
    label = f"{band * 10}-{band * 10 + 10}%" if band < bands - 1 else "100% and over"
    print(f"congestion_map: tiles at {label}: {count} ({100 * count / len(tiles):.1f}%)")
worst = sorted(tiles.items(), key=lambda item: -item[1])[:5]
for (column, row), value in worst:
    print(f"congestion_map: tile at ({die[0] + column * tile:.1f}, {die[1] + row * tile:.1f}) um: {value:.1f}%")
for entry in args.box:
    name, _, numbers = entry.partition("=")
    try:
        bx0, by0, bx1, by1 = (float(value) for value in numbers.split(","))
    except ValueError:
        fail(f"--box {entry} is not NAME=X0,Y0,X1,Y1")
    total = 0.0
    weight = 0.0
    peak = 0.0
    for x0, y0, x1, y1, value in cells:
        overlap = max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
        if overlap > 0:
            total += value * overlap
            weight += overlap
            peak = max(peak, value)
    if weight == 0:
        fail(f"--box {entry} covers no cell")
    print(f"congestion_map: box {name}: mean usage {total / weight:.1f}%, worst cell {peak:.1f}%")

# Draw
layout = db.Layout()
layout.dbu = 0.001
styles = {}
top = layout.create_cell("congestion")


def layer_of(name, fill, frame, pattern=0):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0, name), fill, frame, pattern)
    return styles[name][0]


def nm(value):
    return round(value * 1000)


def band_color(fraction):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 220)), (0.6, (90, 200, 60)), (0.8, (250, 200, 40)),
             (1.0, (220, 30, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * weight) for a, b in zip(low_color, high_color))
            return (red << 16) | (green << 8) | blue
    return 0xdc1e1e


def add_text(text, x, y, size):
    label = db.Text(text, db.Trans(db.Vector(nm(x), nm(y))))
    label.size = nm(size)
    top.shapes(layer_of("text", 0x000000, 0x000000)).insert(label)


regions = [db.Region() for _ in range(bands)]
for (column, row), value in tiles.items():
    x0 = die[0] + column * tile
    y0 = die[1] + row * tile
    regions[min(bands - 1, int(value // 10))].insert(db.Box(nm(x0), nm(y0), nm(x0 + tile), nm(y0 + tile)))
for band, region in enumerate(regions):
    color = band_color(band / (bands - 1))
    top.shapes(layer_of(f"band{band}", color, color)).insert(region.merged())
top.shapes(layer_of("outline", 0xffffff, 0x000000, 1)).insert(db.Box(nm(die[0]), nm(die[1]), nm(die[2]), nm(die[3])))
bar_x = die[2] + width * 0.03
bar_width = width * 0.04
text_size = height * 0.03
for band in range(bands):
    y0 = die[1] + height * band / bands
    top.shapes(layer_of(f"band{band}", 0, 0)).insert(
        db.Box(nm(bar_x), nm(y0), nm(bar_x + bar_width), nm(y0 + height / bands)))
    label = f"{band * 10}%" if band < bands - 1 else "100%+"
    add_text(label, bar_x + bar_width * 1.3, y0 + height / bands / 2 - text_size / 2, text_size)
add_text(args.title, die[0], die[3] + height * 0.085, text_size)
add_text(f"usage by {tile:.1f} um tile, straps and macros in", die[0], die[3] + height * 0.03,
         text_size)
add_text("drawn by scripts/congestion_map.py", die[0], die[1] - height * 0.06, text_size * 0.7)
bounds = (die[0] - width * 0.02, die[1] - height * 0.08, die[2] + width * 0.3, die[3] + height * 0.15)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for name, (index, fill, frame, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0"
    node.fill_color, node.frame_color, node.dither_pattern = fill, frame, pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.select_cell(top.cell_index(), 0)
view.max_hier()
view.zoom_box(db.DBox(*bounds))
picture_height = max(1, int(args.width * (bounds[3] - bounds[1]) / (bounds[2] - bounds[0])))
view.save_image(args.png, args.width, picture_height)
if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
    fail(f"no picture written to {args.png}")
print(f"congestion_map: wrote {args.png}", flush=True)
