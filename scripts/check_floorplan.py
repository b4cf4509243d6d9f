import argparse
import os
import re
import sys

import odb

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.5
MIN_CHANNEL_UM = 8.0
CHAIN_BALANCE = 0.10
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
MAX_STRAP_WIDTH_UM = 2.0

# Interface, edge and, for the south edge, the stretch of it as a share of the die width.
PIN_PLAN = [
    ("s_axis_", "west", None),
    ("m_axis_", "east", None),
    ("edit_", "south", (0.5, 1.0)),
    ("ahb_", "south", (0.0, 0.5)),
    ("scan_", "south", None),
    ("test_mode", "south", None),
    ("tck", "south", None),
    ("tms", "south", None),
    ("tdi", "south", None),
    ("tdo", "south", None),
    ("trst_n", "south", None),
    ("hclk", "south", None),
    ("hresetn", "south", None),
    ("rst_core_n", "south", None),
    ("clk_core", "south", (0.45, 0.55)),
]


def read_settings(path):
    """Exported settings of a flow configuration, following an include of a file beside it (the speed
    grade's settings include release 1.3's); a later setting replaces an earlier one."""
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        if line.strip().startswith("include"):
            raise SystemExit(f"check_floorplan: cannot follow {line.strip()!r} in {path}")
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def check_outline(block, settings, failures, report):
    core = box_of(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    report.append(f"core {width:.2f} x {height:.2f} um, aspect {ratio:.3f}")
    if abs(ratio - ASPECT_RATIO) > 0.01 * ASPECT_RATIO:
        failures.append(f"outline: aspect ratio {ratio:.3f}, expected {ASPECT_RATIO}")
    for key, value in (("CORE_WIDTH", width), ("CORE_HEIGHT", height)):
        if key not in settings or abs(float(settings[key]) - value) > 0.06:
            failures.append(f"outline: {key} in the settings does not match the database ({value:.2f} um)")
    wanted = float(settings.get("CORE_WIDTH", 0)) / max(float(settings.get("CORE_HEIGHT", 1)), 1e-9)
    if abs(wanted - ASPECT_RATIO) > 0.01 * ASPECT_RATIO:
        failures.append(f"outline: the settings give an aspect ratio of {wanted:.3f}")

    # The plan's 53% is the design's own. Spare cells are counted apart, on top of it.
    used = 0.0
    spare_area = 0.0
    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if inst.getName().startswith("spare_"):
            spare_area += area
            spares += 1
        else:
            used += area
    utilization = 100.0 * used / (width * height)
    with_spares = 100.0 * (used + spare_area) / (width * height)
    report.append(f"utilization {utilization:.1f}% without spares (cells, taps and macros over the core), "
                  f"{with_spares:.2f}% with {spares} spare cells of {spare_area:.1f} um2 "
                  f"(+{with_spares - utilization:.2f} points)")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"outline: utilization {utilization:.1f}%, expected {TARGET_UTILIZATION} +/- {UTILIZATION_TOLERANCE}")


def signal_pin_side(block, inst):
    box = box_of(block, inst.getBBox())
    centre = (box[0] + box[2]) / 2
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        x = microns(block, (pin_box.xMin() + pin_box.xMax()) / 2)
        if x < centre:
            west += 1
        else:
            east += 1
    if west and east:
        return None
    return "west" if west else "east"


def check_macros(block, settings, failures, report):
    core = box_of(block, block.getCoreArea())
    halo = max(float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    if halo <= 0:
        failures.append("keep-out: the settings give no macro halo")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_of(block, inst.getBBox()) for inst in macros}

    # Keep-outs: no row inside the halo of a macro, and once the cells are legalized, no cell either.
    rows = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = sum(1 for inst in cells if inst.getLocation()[1] in rows)
    legalized = cells and legal >= 0.99 * len(cells)
    report.append(f"{legal} of {len(cells)} cells sit on rows" + ("" if legalized else ", so cells are not held to the keep-outs yet"))
    for inst in cells if legalized else []:
        cell = box_of(block, inst.getBBox())
        for name, box in boxes.items():
            keep_out = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
            if overlaps(cell, keep_out):
                failures.append(f"keep-out: {inst.getName()} lies within {halo} um of {name}")
    for row in block.getRows():
        row_box = box_of(block, row.getBBox())
        for name, box in boxes.items():
            if overlaps(row_box, (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)):
                failures.append(f"keep-out: row {row.getName()} enters the halo of {name}")

    # Orientation: the pin edge must face a channel of logic, not a neighbour's back or the core edge.
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        side = signal_pin_side(block, inst)
        if side is None:
            failures.append(f"macro: {name} has pins on both sides")
            continue
        if side == "west":
            free = box[0] - core[0]
            for other, other_box in boxes.items():
                if other != name and other_box[2] <= box[0] and other_box[1] < box[3] and box[1] < other_box[3]:
                    free = min(free, box[0] - other_box[2])
        else:
            free = core[2] - box[2]
            for other, other_box in boxes.items():
                if other != name and other_box[0] >= box[2] and other_box[1] < box[3] and box[1] < other_box[3]:
                    free = min(free, other_box[0] - box[2])
        report.append(f"{name}: {inst.getOrient()}, pins face {side} onto {free:.1f} um")
        if free < MIN_CHANNEL_UM:
            failures.append(f"macro: the pins of {name} face {side} onto only {free:.1f} um")


def check_pins(block, failures):
    die = box_of(block, block.getDieArea())
    width = die[2] - die[0]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        plan = next((entry for entry in PIN_PLAN if name.startswith(entry[0])), None)
        if plan is None:
            failures.append(f"pins: {name} belongs to no interface")
            continue
        placed, x, y = bterm.getFirstPinLocation()
        if not placed:
            failures.append(f"pins: {name} is not placed")
            continue
        x, y = microns(block, x), microns(block, y)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge != plan[1]:
            failures.append(f"pins: {name} is on the {edge} edge, planned {plan[1]}")
        elif plan[2] and not plan[2][0] <= (x - die[0]) / width <= plan[2][1]:
            failures.append(f"pins: {name} at x = {x:.1f} um lies outside its stretch of the {edge} edge")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    failures.append(f"layers: pin {name} is on {layer}")


def check_layers(block, settings, failures):
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top not in SIGNAL_LAYERS:
        failures.append(f"layers: the settings route signals up to {top or 'an unset layer'}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer in SUPPLY_ONLY_LAYERS and not supply:
                    failures.append(f"layers: signal net {net.getName()} has a special wire on {layer}")
                if layer in SUPPLY_ONLY_LAYERS and supply:
                    narrow = min(box.getDX(), box.getDY())
                    if microns(block, narrow) > MAX_STRAP_WIDTH_UM + 1e-6:
                        failures.append(f"layers: a {net.getName()} strap on {layer} is {microns(block, narrow):.2f} um wide")
    for name in SUPPLY_ONLY_LAYERS:
        found = False
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                if any(not box.isVia() and box.getTechLayer().getName() == name for box in swire.getWires()):
                    found = True
        if not found:
            failures.append(f"layers: no supply strap on {name}")
    tech = block.getDataBase().getTech()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in SUPPLY_ONLY_LAYERS:
                failures.append(f"layers: signal net {net.getName()} is routed on {layer.getName()}")
                break


def next_on_chain(net, depth=0):
    """The cell pin that takes the chain on from this net, looking through buffers that repair added."""
    if net is None or depth > 8:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return ("port", bterm)
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            return ("flop", iterm.getInst())
        if master.startswith("DLL") and pin == "D":
            return ("latch", iterm.getInst())
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if master.startswith("BUF") and iterm.getMTerm().getName() == "A":
            found = next_on_chain(iterm.getInst().findITerm("Y").getNet(), depth + 1)
            if found is not None:
                return found
    return None


def check_scan(block, settings, failures, report):
    wanted = int(settings.get("SCAN_CHAINS", 0))
    if wanted != 32:
        failures.append(f"scan: the settings ask for {wanted} chains, the plan has 32")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    lengths, seen = [], set()
    for chain in range(wanted):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None:
            failures.append(f"scan: no port scan_in[{chain}]")
            continue
        net = port.getNet()
        count, end = 0, None
        while True:
            step = next_on_chain(net)
            if step is None:
                break
            kind, item = step
            if kind == "flop":
                if item.getName() in seen:
                    failures.append(f"scan: {item.getName()} is on two chains")
                    break
                seen.add(item.getName())
                count += 1
                net = item.findITerm("QN").getNet()
            elif kind == "latch":
                net = item.findITerm("Q").getNet()
            else:
                end = item.getName()
                break
        if end != f"scan_out[{chain}]":
            failures.append(f"scan: chain {chain} from scan_in[{chain}] ends at {end or 'no port'} after {count} flops")
        lengths.append(count)
    unstitched = scan_flops - seen
    if unstitched:
        failures.append(f"scan: {len(unstitched)} scan flops are on no chain, such as {sorted(unstitched)[0]}")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.append(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops ({100 * spread:.1f}% apart)")
        if spread > CHAIN_BALANCE:
            failures.append(f"scan: chains differ by {100 * spread:.1f}%, more than {100 * CHAIN_BALANCE:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()

    failures, report = [], []
    check_outline(block, settings, failures, report)
    check_macros(block, settings, failures, report)
    check_pins(block, failures)
    check_layers(block, settings, failures)
    check_scan(block, settings, failures, report)

    for line in report:
        print(line)
    for line in failures[:100]:
        print("FAIL", line)
    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
