#!/usr/bin/env python3
"""IR drop hot spots"""

import argparse
import csv
import glob
import json
import math
import os
import sys
import tomllib

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def fail(message):
    print(f"IR HOTSPOTS FAIL: {message}", flush=True)
    sys.exit(1)


def read_supply(report_path):
    if not os.path.isfile(report_path):
        fail(f"{report_path} does not exist")
    with open(report_path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    if "ir_drop_mv" not in figures or "ir_drop_pct" not in figures:
        fail(f"{report_path} has no ir_drop_mv and ir_drop_pct figures: the ir check did not finish")
    millivolts, percent = (figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
                           for name in ("ir_drop_mv", "ir_drop_pct"))
    if percent <= 0:
        fail(f"{report_path} gives an ir_drop_pct of {percent}")
    return report, millivolts / percent / 10.0


def read_voltages(path):
    rows = []
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, expected {list(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} cannot be read: {row}")
            if not math.isfinite(volts):
                fail(f"{path} line {number} has voltage {row['Voltage']}")
            if row["Instance"]:
                rows.append((row["Instance"].replace("\\", ""), x, y, volts))
    if not rows:
        fail(f"{path} holds no instance voltages")
    return rows


def pick_hotspots(drops, count, spacing):
    picked = []
    for entry in sorted(drops, key=lambda item: item[0], reverse=True):
        if all(math.hypot(entry[2] - other[2], entry[3] - other[3]) >= spacing for other in picked):
            picked.append(entry)
            if len(picked) == count:
                break
    return picked


parser = argparse.ArgumentParser(description="Report the worst IR drop hot spots of a signoff run")
parser.add_argument("--run", required=True, help="signoff output folder, with report.json and ir/")
parser.add_argument("--limits", required=True, help="the level's signoff limits file")
parser.add_argument("--count", type=int, default=10)
parser.add_argument("--spacing", type=float, default=5.0, help="least distance between two hot spots, in um")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, in um")
args = parser.parse_args()

# Read the limit and the supply
with open(args.limits, "rb") as file:
    limit = tomllib.load(file).get("limits", {}).get("ir_drop_pct")
if limit is None:
    fail(f"{args.limits} sets no ir_drop_pct")
report, supply = read_supply(os.path.join(args.run, "report.json"))
print(f"Run {args.run} of {report.get('name')}: supply {supply * 1e3:.1f} mV, limit {limit:g}% per rail", flush=True)

# Read each rail's voltages
paths = sorted(glob.glob(os.path.join(args.run, "ir", "*.voltage.csv")))
if not paths:
    fail(f"{args.run}/ir holds no voltage files")
worst = {}
for path in paths:
    rail = os.path.basename(path)[:-len(".voltage.csv")]
    rows = read_voltages(path)
    median = sorted(row[3] for row in rows)[len(rows) // 2]
    nominal = supply if median > supply / 2 else 0.0
    drops = [(abs(volts - nominal), name, x, y) for name, x, y, volts in rows]
    print(f"{rail}: {len(rows)} instance pins, {'power' if nominal else 'ground'} rail", flush=True)

    # List the worst hot spots
    hotspots = pick_hotspots(drops, args.count, args.spacing)
    print(f"{rail}: {len(hotspots)} worst hot spots, at least {args.spacing:g} um apart", flush=True)
    print(f"  {'rank':>4}  {'x um':>8}  {'y um':>8}  {'drop mV':>8}  {'drop %':>7}  {'bump cell':>9}  instance")
    cells = {}
    for rank, (drop, name, x, y) in enumerate(hotspots, start=1):
        cell = (int(x // args.pitch), int(y // args.pitch))
        cells.setdefault(cell, []).append(drop)
        print(f"  {rank:>4}  {x:>8.2f}  {y:>8.2f}  {drop * 1e3:>8.3f}  {100 * drop / supply:>7.3f}  "
              f"{cell[0]:>4},{cell[1]:<4}  {name}")

    # Group them by bump cell
    print(f"{rail}: hot spots by {args.pitch:g} um bump cell")
    for cell, cell_drops in sorted(cells.items(), key=lambda item: max(item[1]), reverse=True):
        x0 = cell[0] * args.pitch
        y0 = cell[1] * args.pitch
        print(f"  cell {cell[0]},{cell[1]} ({x0:g}-{x0 + args.pitch:g}, {y0:g}-{y0 + args.pitch:g} um): "
              f"{len(cell_drops)} of the hot spots, worst {max(cell_drops) * 1e3:.3f} mV", flush=True)
    worst[rail] = 100 * hotspots[0][0] / supply

# Compare the worst with the limit
failures = []
for rail, percent in worst.items():
    passed = percent <= limit
    print(f"{'PASS' if passed else 'FAIL'} {rail}: worst drop {percent:.3f}% of {supply * 1e3:.1f} mV, "
          f"limit {limit:g}%", flush=True)
    if not passed:
        failures.append(f"{rail} {percent:.3f}% over {limit:g}%")
if failures:
    fail("; ".join(failures))
print("IR HOTSPOTS PASS", flush=True)
