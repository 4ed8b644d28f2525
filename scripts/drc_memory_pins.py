"""DRC markers on memory pins"""

import argparse
import collections
import json
import os
import sys

import odb

BUCKET_UM = 5.0


def fail(message, lines=()):
    print(f"DRC MEMORY PINS FAIL: {message}", flush=True)
    for line in lines:
        print(f"  {line}", flush=True)
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def apply(transform, x0, y0, x1, y1):
    # Map both corners, since the Python binding takes no Rect here
    low = odb.Point(x0, y0)
    high = odb.Point(x1, y1)
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()),
            max(low.x(), high.x()), max(low.y(), high.y()))


def judged_rules(path):
    # Sign-off makes each rule that it judges and finds broken an item rule/NAME of its drc check
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("drc")
    if not check or not check.get("items"):
        fail(f"{path} has no drc check with items")
    return {item["name"][len("rule/"):]: item["status"] for item in check["items"] if item["name"].startswith("rule/")}


def read_markers(path, rule, judged):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    markers = []
    others = []
    unjudged = collections.Counter()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                x0, y0, x1, y1 = (float(field) for field in fields[1:])
            except ValueError:
                fail(f"{path} line {number} is not 'RULE x0 y0 x1 y1': {line.rstrip()}")
            if fields[0] == rule:
                markers.append((number, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif fields[0] in judged:
                others.append((number, line.rstrip()))
            else:
                unjudged[fields[0]] += 1

    # Report the rules that sign-off leaves unjudged, since stock blocks break them too
    print(f"{sum(unjudged.values())} markers in {len(unjudged)} rules that sign-off does not judge: "
          + ", ".join(f"{name} {count}" for name, count in sorted(unjudged.items())), flush=True)

    # Fail on any other rule that sign-off judges, since the pending row covers only this one
    broken = sorted(name for name, status in judged.items() if name != rule and status != "pass")
    if others or broken:
        rules = collections.Counter(line.split()[0] for _, line in others)
        fail(f"sign-off judges rules other than {rule} broken: "
             + ", ".join(sorted(set(broken) | set(rules))) + f"; {len(others)} of their markers in {path}",
             [f"line {number}: {line}" for number, line in others[:10]])
    return markers


def memory_pins(top, slice_block, layer_name):
    slice_master = slice_block.getName()
    scale = top.getDbUnitsPerMicron()
    if slice_block.getDbUnitsPerMicron() != scale:
        fail("the top and slice databases differ in database units")

    # Collect memory pin shapes in slice coordinates
    slice_shapes = []
    for memory in slice_block.getInsts():
        master = memory.getMaster()
        if not master.isBlock():
            continue
        transform = memory.getTransform()
        for terminal in master.getMTerms():
            for pin in terminal.getMPins():
                for box in pin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() != layer_name:
                        continue
                    rect = apply(transform, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    slice_shapes.append((memory.getName(), master.getName(), rect))

    # Place them under each slice instance of the top
    pins = []
    slices = [inst for inst in top.getInsts() if inst.getMaster().getName() == slice_master]
    for instance in slices:
        transform = instance.getTransform()
        for memory, master, rect in slice_shapes:
            placed = apply(transform, *rect)
            pins.append((instance.getName(), memory, master, *(value / scale for value in placed)))
    return slices, slice_shapes, pins


def bucket_range(low, high):
    return range(int(low // BUCKET_UM), int(high // BUCKET_UM) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--tolerance-nm", type=float, default=3.0)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    # Read markers
    markers = read_markers(args.violations, args.rule, judged_rules(args.report))
    print(f"read {len(markers)} {args.rule} markers from {args.violations}", flush=True)
    if not markers:
        fail(f"{args.violations} has no {args.rule} marker")

    # Map memory pins into the top
    top = read_block(args.top_odb)
    slice_block = read_block(args.slice_odb)
    slices, slice_shapes, pins = memory_pins(top, slice_block, args.layer)
    print(f"{len(slices)} instances of {slice_block.getName()} in {top.getName()}: "
          + ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in slices), flush=True)
    print(f"{len(slice_shapes)} {args.layer} memory pin shapes per slice, {len(pins)} in the top", flush=True)
    if not pins:
        fail(f"no {args.layer} memory pin shape found in {args.slice_odb}")

    # Index pins by bucket
    tolerance = args.tolerance_nm / 1000.0
    grid = collections.defaultdict(list)
    for index, (_, _, _, x0, y0, x1, y1) in enumerate(pins):
        for column in bucket_range(x0 - tolerance, x1 + tolerance):
            for row in bucket_range(y0 - tolerance, y1 + tolerance):
                grid[(column, row)].append(index)

    # Match each marker to a pin shape
    counts = collections.Counter()
    misses = []
    for number, x0, y0, x1, y1 in markers:
        hit = None
        for index in grid.get((int(x0 // BUCKET_UM), int(y0 // BUCKET_UM)), ()):
            _, _, _, px0, py0, px1, py1 = pins[index]
            if (x0 >= px0 - tolerance and y0 >= py0 - tolerance
                    and x1 <= px1 + tolerance and y1 <= py1 + tolerance):
                hit = pins[index]
                break
        if hit is None:
            misses.append((number, x0, y0, x1, y1))
        else:
            counts[(hit[0], hit[1], hit[2])] += 1

    # Report counts
    print(f"{args.rule} markers on memory pins, by slice and memory:", flush=True)
    for slice_name in sorted({key[0] for key in counts}):
        rows = sorted((key, value) for key, value in counts.items() if key[0] == slice_name)
        total = sum(value for _, value in rows)
        print(f"  {slice_name:10s} {total:6d}", flush=True)
        for (_, memory, master), value in rows:
            print(f"    {memory:16s} {master:18s} {value:6d}", flush=True)
    matched = sum(counts.values())
    print(f"{matched} of {len(markers)} {args.rule} markers lie on a memory pin "
          f"(tolerance {args.tolerance_nm:g} nm), {len(misses)} do not", flush=True)

    if misses:
        fail(f"{len(misses)} {args.rule} markers are not on a memory pin, first {min(len(misses), args.show)}:",
             [f"line {number}: {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}"
              for number, x0, y0, x1, y1 in misses[:args.show]])
    print("DRC MEMORY PINS PASS", flush=True)


if __name__ == "__main__":
    main()
