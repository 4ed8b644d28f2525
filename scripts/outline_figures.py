"""Outline figures of the top"""


import argparse
import fnmatch
import os
import sys

import odb

NORTH_PORTS = ("s_tile_*", "s_wgt_*", "s_off_*", "s_axil_*", "irq", "core_rst_n", "axil_rst_n", "core_clk", "axil_clk")


def fail(message):
    print(f"OUTLINE FIGURES FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Slices, spine, channels, the spine's utilization and its north-edge tracks, from the top's floorplan database.")
    parser.add_argument("--odb", required=True, help="the top's floorplan database")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dcn_slice"]
    if len(slices) != 4:
        fail(f"expected four slices, found {len(slices)}")
    boxes = {inst.getName(): inst.getBBox() for inst in slices}
    west = max(box.xMax() for box in boxes.values() if box.xMin() < die.xMax() / 2)
    east = min(box.xMin() for box in boxes.values() if box.xMin() > die.xMax() / 2)
    south = max(box.yMax() for box in boxes.values() if box.yMin() < die.yMax() / 2)
    north = min(box.yMin() for box in boxes.values() if box.yMin() > die.yMax() / 2)
    slice_width = (boxes["u_slice0"].xMax() - boxes["u_slice0"].xMin()) / scale
    slice_height = (boxes["u_slice0"].yMax() - boxes["u_slice0"].yMin()) / scale
    spine = (east - west) / scale
    print(f"die {die.dx() / scale:.3f} x {die.dy() / scale:.3f} um, {die.dx() * die.dy() / scale ** 2:.0f} um2")
    print(f"slice {slice_width:.3f} x {slice_height:.3f} um, {slice_width * slice_height:.0f} um2")
    print(f"spine {spine:.2f} um, channels {(north - south) / scale:.2f} um")

    # The spine's rows and what stands on them
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale ** 2
        if master.isBlock():
            if master.getName() != "dcn_slice":
                macro_area += area
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            cell_area += area
    row_area = 0.0
    for row in block.getRows():
        box = row.getBBox()
        if box.xMin() >= west and box.xMax() <= east:
            row_area += box.dx() * box.dy() / scale ** 2
    print(f"top standard cells {cell_area:.0f} um2 (no taps or fill), top SRAMs {macro_area:.0f} um2")
    print(f"spine rows {row_area:.0f} um2, spine utilization {100 * cell_area / row_area:.1f}% of its rows")

    # North-edge pins against the vertical tracks within the spine
    tech = db.getTech()
    count = 0
    for bterm in block.getBTerms():
        if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in NORTH_PORTS):
            count += 1
    tracks = 0
    for name in ("M5", "M7"):
        grid = block.findTrackGrid(tech.findLayer(name))
        start, number, pitch = grid.getGridPatternX(0)
        tracks += sum(1 for index in range(number) if west <= start + index * pitch <= east)
    print(f"north-edge pins {count}, M5 and M7 tracks within the spine {tracks}, {100 * count / tracks:.0f}% taken")


if __name__ == "__main__":
    main()
