"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

ORIENT_PIN_SIDE = {"R0": "left", "MY": "right", "MX": "left", "R180": "right"}


def read_settings(paths):
    """The level's settings and then its outline's, which may add keys but set none twice"""
    settings = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                match = re.match(r"^(\w+)\s*=\s*(.*?)\s*$", line)
                if match:
                    if match.group(1) in settings:
                        print(f"FLOORPLAN CHECK FAIL: {path} sets {match.group(1)} again", flush=True)
                        sys.exit(1)
                    settings[match.group(1)] = match.group(2)
    return settings


def open_block(path):
    if not os.path.isfile(path):
        print(f"FLOORPLAN CHECK FAIL: {path} does not exist", flush=True)
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_filler_or_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def check_utilization(check, block, settings):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_filler_or_tap(master):
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * area / core_area
    if "CORE_UTILIZATION" in settings:
        target = float(settings["CORE_UTILIZATION"])
        check.report("utilization", abs(utilization - target) <= 1.0,
                     f"{utilization:.1f}% of {core_area:.0f} um2 at floorplan, target {target:.0f}%")
    else:
        # A top's core is mostly its blocks: hold the standard cells to the rows left for them instead
        row_area = sum((lambda box: (box[2] - box[0]) * (box[3] - box[1]))(box_um(block, row.getBBox()))
                       for row in block.getRows())
        cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                        for inst in block.getInsts()
                        if not inst.getMaster().isBlock() and not is_filler_or_tap(inst.getMaster()))
        utilization = 100.0 * cell_area / row_area
        ceiling = float(settings["UTILIZATION_MAX"])
        check.report("utilization", utilization <= ceiling,
                     f"{utilization:.1f}% of {row_area:.0f} um2 of rows at floorplan, at most {ceiling:.0f}%")


def macros_by_name(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def find_macro(macros, prefix):
    found = [inst for name, inst in macros.items() if name == prefix or name.startswith(prefix + "/")]
    return found[0] if len(found) == 1 else None


def check_macro_orientation(check, block, settings):
    macros = macros_by_name(block)
    wanted = dict(entry.split(":") for entry in settings["MACRO_ORIENTS"].split())
    wrong = []
    for prefix, orient in wanted.items():
        inst = find_macro(macros, prefix)
        if inst is None:
            wrong.append(f"{prefix} not found")
        elif inst.getOrient() != orient:
            wrong.append(f"{prefix} is {inst.getOrient()}, wants {orient} (pins {ORIENT_PIN_SIDE[orient]})")
        elif inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            wrong.append(f"{prefix} is {inst.getPlacementStatus()}")
    unlisted = [name for name in macros if not any(name == key or name.startswith(key + "/") for key in wanted)]
    wrong += [f"{name} has no planned orientation" for name in unlisted]
    check.report("macro orientation", not wrong, "; ".join(wrong) or f"{len(wanted)} macros as planned")


def share_on_rows(block):
    # Legalized cells stand on a row at one of its sites; global placement leaves them anywhere.
    rows = [(row.getBBox(), row.getOrigin(), row.getSpacing()) for row in block.getRows()]
    cells = 0
    on_rows = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler_or_tap(master) or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        cells += 1
        on_rows += any(y == origin[1] and box.xMin() <= x < box.xMax() and (x - origin[0]) % spacing == 0
                       for box, origin, spacing in rows)
    return on_rows / cells if cells else 0.0


def check_keepouts(check, block, settings):
    keepout = float(settings["MACRO_KEEPOUT"])
    tolerance = 1e-3
    zones = []
    for inst in macros_by_name(block).values():
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        zones.append((inst.getName(), (x0 - keepout + tolerance, y0 - keepout + tolerance,
                                       x1 + keepout - tolerance, y1 + keepout - tolerance)))

    # Judge the plan: no row may reach into a keep-out, so that legalization cannot put a cell there
    faults = []
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        for name, zone in zones:
            if overlap(box, zone):
                faults.append(f"row {row.getName()} in the keep-out of {name}")

    # Judge the cells only once they are legalized, since global placement may put them inside a halo
    # A database counts as legalized when nearly all its cells sit on sites, so a stray cell is still judged
    share = share_on_rows(block)
    if share >= 0.99:
        judged = f"rows and legalized cells ({100 * share:.1f}% on sites)"
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced():
                continue
            box = box_um(block, inst.getBBox())
            for name, zone in zones:
                if overlap(box, zone):
                    faults.append(f"{inst.getName()} in the keep-out of {name}")
    else:
        judged = f"rows only, cells not legalized yet ({100 * share:.1f}% on sites)"
    check.report("keep-outs", not faults,
                 f"{judged}: " + ("; ".join(faults[:5]) or f"nothing within {keepout} um of {len(zones)} macros"))


def slice_rows(block, settings):
    macros = macros_by_name(block)
    boxes = {}
    for prefix in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
        inst = find_macro(macros, prefix)
        if inst is None:
            return None
        boxes[prefix] = box_um(block, inst.getBBox())
    return boxes


def check_channels(check, block, settings):
    boxes = slice_rows(block, settings)
    if boxes is None:
        check.report("channels", False, "the four slices are not all in the database")
        return
    limit = float(settings["CHANNEL_MAX"])
    die = box_um(block, block.getDieArea())
    channels = {
        "west": (die[0], boxes["u_slice2"][3], boxes["u_slice0"][2], boxes["u_slice0"][1]),
        "east": (boxes["u_slice1"][0], boxes["u_slice3"][3], die[2], boxes["u_slice1"][1]),
    }
    faults = []
    for side, channel in channels.items():
        width = channel[3] - channel[1]
        if width > limit + 1e-6 or width <= 0:
            faults.append(f"{side} channel {width:.2f} um wide")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for side, channel in channels.items():
            if overlap(box, channel):
                faults.append(f"{inst.getName()} in the {side} channel")
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is None or layer.getRoutingLevel() == 0 or layer.getRoutingLevel() >= 7:
                    continue
                box = box_um(block, shape)
                for side, channel in channels.items():
                    if overlap(box, channel):
                        faults.append(f"{net.getName()} grid on {layer.getName()} in the {side} channel")
                        break
    widths = ", ".join(f"{side} {channel[3] - channel[1]:.2f} um" for side, channel in channels.items())
    check.report("channels", not faults, "; ".join(faults[:5]) or f"{widths}, no cell and no grid below M7")


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x0, y0, x1, y1 = box_um(block, box)
            distances = {"left": x0 - die[0], "right": die[2] - x1, "bottom": y0 - die[1], "top": die[3] - y1}
            sides.add(min(distances, key=distances.get))
    return sides


def check_pin_sides(check, block, settings):
    rules = [entry.split(":", 1) for entry in settings["PIN_SIDES"].split()]
    faults = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for side, pattern in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            faults.append(f"{name} has no planned side")
            continue
        sides = pin_side(block, bterm)
        counted += 1
        if sides != {wanted}:
            faults.append(f"{name} on {','.join(sorted(sides)) or 'no side'}, wants {wanted}")
    if "PIN_SPAN" in settings:
        side, low, high = settings["PIN_SPAN"].split(":")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND") or pin_side(block, bterm) != {side}:
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    x0, _, x1, _ = box_um(block, box)
                    if x0 < float(low) or x1 > float(high):
                        faults.append(f"{bterm.getName()} outside {low}-{high} um on the {side} edge")
    check.report("pin sides", not faults, "; ".join(faults[:5]) or f"{counted} pins on their planned edges")


def check_scan(check, block, settings):
    excluded = settings.get("SCAN_EXCLUDE", "")
    # Collect scan_en's net and the nets of the buffer tree behind it
    enable_nets = set()
    pending = [block.findBTerm("scan_en").getNet()]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in enable_nets:
            continue
        enable_nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
                pending += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal()]

    def on_enable(inst):
        net = inst.findITerm("SE").getNet()
        return net is not None and net.getName() in enable_nets

    plain = []
    scan = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("DFFHQN") or name.startswith("DFFHQx"):
            if not (excluded and re.search(excluded, inst.getName())):
                plain.append(inst.getName())
        elif name.startswith("SDFH"):
            scan.append(inst)
    check.report("scan flops", not plain and scan,
                 f"{len(plain)} plain flops left ({', '.join(plain[:3])})" if plain else f"{len(scan)} SDFH flops")
    loose = [inst.getName() for inst in scan if not on_enable(inst)]
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    loose += [inst.getName() for inst in gates if not on_enable(inst)]
    check.report("scan enable", not loose,
                 f"{len(loose)} SE pins off scan_en ({', '.join(loose[:3])})" if loose
                 else f"{len(scan)} flops and {len(gates)} clock gates on scan_en")

    # Follow each chain from its scan_in port, through port buffers
    def through_buffers(net, from_port=False):
        first = net
        while net is not None:
            if net.getBTerms() and not (from_port and net == first):
                return net
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
                return net
            net = next(iterm.getNet() for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal())
        return net

    by_si_net = {}
    for inst in scan:
        net = inst.findITerm("SI").getNet()
        if net is not None:
            by_si_net.setdefault(net.getName(), []).append(inst)
    def reaches_port(net, name):
        if net is None:
            return False
        if any(port.getName() == name for port in net.getBTerms()):
            return True
        buffers = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF")]
        return any(reaches_port(next(iterm.getNet() for iterm in buffer.getITerms() if iterm.isOutputSignal()), name)
                   for buffer in buffers)

    lengths = {}
    seen = set()
    for bterm in block.getBTerms():
        match = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        net = through_buffers(bterm.getNet(), from_port=True)
        length = 0
        while net is not None and len(by_si_net.get(net.getName(), [])) == 1:
            inst = by_si_net[net.getName()][0]
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            net = through_buffers(inst.findITerm("QN").getNet())
        ends = reaches_port(net, f"scan_out[{match.group(1)}]")
        if length:
            lengths[int(match.group(1))] = (length, ends)
    unchained = len(scan) - len(seen)
    wanted = int(settings["SCAN_CHAINS"])
    open_ends = [index for index, (_, ends) in lengths.items() if not ends]
    spread = max(length for length, _ in lengths.values()) - min(length for length, _ in lengths.values()) if lengths else 0
    # Chains of one clock domain are held to equal length where the level asks for it
    balanced = "SCAN_SPREAD" not in settings or spread <= int(settings["SCAN_SPREAD"])
    passed = len(lengths) == wanted and not unchained and not open_ends and balanced
    detail = (f"{len(lengths)} chains of {sorted(length for length, _ in lengths.values())} flops, "
              f"{unchained} flops off a chain, open ends {open_ends}, spread {spread}")
    check.report("scan chains", passed, detail)


def check_layers(check, block, settings, limits):
    wanted = limits["routing"]["top_layer"]
    faults = []
    if settings["MAX_ROUTING_LAYER"] != wanted:
        faults.append(f"flow routes up to {settings['MAX_ROUTING_LAYER']}, the limit is {wanted}")
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(wanted).getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    faults.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    supply = limits["routing"]["top_supply_layer"]
    supply_level = tech.findLayer(supply).getRoutingLevel()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            layers = {shape.getTechLayer().getName() for shape in swire.getWires()
                      if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > supply_level}
            faults += [f"{net.getName()} grid on {layer}" for layer in sorted(layers)]
    check.report("routing layers", not faults, "; ".join(faults[:5]) or f"signal pins on M1-{wanted}, grid up to {supply}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="the level's layout.cfg and its outline's settings")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    check = Check()

    print(f"Checking {args.placed}", flush=True)
    check_utilization(check, open_block(args.floorplan), settings)
    block = open_block(args.placed)
    check_macro_orientation(check, block, settings)
    check_keepouts(check, block, settings)
    if "CHANNEL_MAX" in settings:
        check_channels(check, block, settings)
    check_pin_sides(check, block, settings)
    check_scan(check, block, settings)
    check_layers(check, block, settings, limits)

    print(f"FLOORPLAN CHECK {'FAIL' if check.failures else 'PASS'}: {check.failures} failed", flush=True)
    sys.exit(1 if check.failures else 0)


main()
