import argparse
import bisect
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SUPPLIES = ("POWER", "GROUND")
REGULAR = 0.8                          # share of a net's spacings at one value for a group to have a pitch


# STRAPS
# Each supply wire is widened by the layer's spacing, less half a signal wire, on both sides. A track
# whose centre line runs inside that band is lost to signals over the band's length.
def supply_boxes(block, layer):
    boxes = []
    for net in block.getNets():
        if net.getSigType() not in SUPPLIES:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer.getName():
                    boxes.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def track_positions(block, layer, vertical):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return []
    return sorted(grid.getGridX() if vertical else grid.getGridY())


def merged_length(intervals):
    total = 0
    end = None
    start = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


# A group's pitch is the spacing between neighbouring lines of one net, where most of them share it.
def net_pitch(lines):
    spacings = Counter()
    for net in {net for net, _ in lines}:
        centres = sorted(centre for name, centre in lines if name == net)
        spacings.update(high - low for low, high in zip(centres, centres[1:]))
    if not spacings:
        return None
    pitch, count = spacings.most_common(1)[0]
    return pitch if count >= REGULAR * sum(spacings.values()) else None


def strap_summary(boxes):
    groups = defaultdict(set)
    for net, x0, y0, x1, y1 in boxes:
        upright = y1 - y0 > x1 - x0
        width = (x1 - x0) if upright else (y1 - y0)
        centre = (x0 + x1) // 2 if upright else (y0 + y1) // 2
        groups[(width, "vertical" if upright else "horizontal")].add((net, centre))
    return [(width, direction, len(lines), net_pitch(lines)) for (width, direction), lines in sorted(groups.items())]


def main():
    parser = argparse.ArgumentParser(description="Supply straps on each layer and their share of its tracks.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--json", type=Path, help="per-layer figures for the power note")
    arguments = parser.parse_args()
    if arguments.json:
        arguments.json.unlink(missing_ok=True)

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    print("layer  tracks      supply lines: width (um), direction and count                   tracks lost")
    failed = False
    layers = []
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            print(f"error: no layer {name}")
            failed = True
            continue
        vertical = layer.getDirection() == "VERTICAL"
        boxes = supply_boxes(block, layer)
        low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
        tracks = [position for position in track_positions(block, layer, vertical) if low <= position <= high]
        if not tracks:
            print(f"error: {name} has no tracks in the core")
            failed = True
            continue
        reach = layer.getSpacing() + layer.getWidth() // 2
        blocked = defaultdict(list)
        for _, x0, y0, x1, y1 in boxes:
            across = (x0 - reach, x1 + reach) if vertical else (y0 - reach, y1 + reach)
            along = ((max(y0 - reach, core.yMin()), min(y1 + reach, core.yMax())) if vertical
                     else (max(x0 - reach, core.xMin()), min(x1 + reach, core.xMax())))
            if along[1] <= along[0]:
                continue
            for index in range(bisect.bisect_right(tracks, across[0]), bisect.bisect_left(tracks, across[1])):
                blocked[tracks[index]].append(along)
        length = (core.yMax() - core.yMin()) if vertical else (core.xMax() - core.xMin())
        share = sum(merged_length(intervals) for intervals in blocked.values()) / (length * len(tracks))
        summary = strap_summary(boxes)
        straps = "none" if not boxes else "; ".join(
            f"{width / unit:g} {direction} x {count}" for width, direction, count, _ in summary)
        print(f"{name:5}  {'vertical' if vertical else 'horizontal':10}  {straps:62}  {share:10.1%}")
        layers.append({"layer": name, "direction": "vertical" if vertical else "horizontal", "tracks": len(tracks),
                       "share": share,
                       "lines": [{"width_um": width / unit, "direction": direction, "count": count,
                                  "pitch_um": None if pitch is None else pitch / unit}
                                 for width, direction, count, pitch in summary]})

    # FIGURES FOR THE POWER NOTE
    if failed:
        return 1
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps({"odb": arguments.odb, "layers": layers}, indent=1) + "\n")
        print(f"figures: {arguments.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
