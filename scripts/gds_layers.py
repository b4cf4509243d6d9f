import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

TECH = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt"
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
TILE = 50.0  # um

# A metal-only ECO may change M1 to M9 and V0 to V8, with their pin and label datatypes. V9 is left
# out because it joins M9 to the bump pad, which the package owns. The net and blockage datatypes are
# no mask, and a change on them fails the check like any other layer.
ROUTING = re.compile(r"^(M[1-9]|V[0-8])(\.PIN|\.LABEL)?$")


def layer_names():
    names = {}
    tech = ElementTree.parse(TECH).getroot()

    # The LEF/DEF layer map is read first because the flow writes the GDS with it.
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map.text or ""):
            names[(int(layer), int(datatype))] = name

    # layer properties
    properties = TECH.parent / tech.findtext("layer-properties_file")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        key = (int(source[1]), int(source[2]))
        suffix = PURPOSES.get(words[-1].lower()) if len(words) > 1 else None
        if suffix is not None:
            words = words[:-1]
        names.setdefault(key, "_".join(words).upper() + (suffix or ""))
    return names


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    return layout, tops[0]


def texts(layout, top, layer):
    found = collections.Counter()
    if layer is None:
        return found
    labelled = any(next(cell.shapes(layer).each(db.Shapes.STexts), None) for cell in layout.each_cell())
    if not labelled:
        return found
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare(arguments, names):
    base, base_top = read(arguments.base)
    new, new_top = read(arguments.new)
    if base.dbu != new.dbu:
        raise ValueError(f"database units differ: {base.dbu} against {new.dbu}")

    # LAYERS OF EITHER FILE
    keys = set()
    for layout in (base, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    # FLAT XOR IN TILES
    # Tiles clip the XOR, so every result is merged again before it is counted.
    tiles = db.TilingProcessor()
    tiles.dbu = base.dbu
    tiles.threads = arguments.threads
    tiles.tile_size(TILE, TILE)
    differences = []
    for number, key in enumerate(keys):
        for side, layout, top in (("base", base, base_top), ("new", new, new_top)):
            layer = layout.find_layer(*key)
            tiles.input(f"{side}{number}", top.begin_shapes_rec(layer) if layer is not None else db.Region())
        differences.append(db.Region())
        tiles.output(f"xor{number}", differences[-1])
        tiles.queue(f"_output(xor{number}, base{number} ^ new{number})")
    tiles.execute("XOR of every layer")

    rows = []
    for key, difference in zip(keys, differences):
        difference.merge()
        base_texts = texts(base, base_top, base.find_layer(*key))
        new_texts = texts(new, new_top, new.find_layer(*key))
        text_changes = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())
        name = names.get(key)
        rows.append({
            "name": name,
            "layer": key[0],
            "datatype": key[1],
            "routing": bool(name and ROUTING.match(name)),
            "xor_area_um2": round(difference.area() * base.dbu ** 2, 6),
            "xor_polygons": difference.count(),
            "text_changes": text_changes,
            "differs": not difference.is_empty() or text_changes > 0,
        })

    # CELL SETS
    base_cells = {cell.name for cell in base.each_cell()}
    new_cells = {cell.name for cell in new.each_cell()}
    return {
        "base": str(arguments.base),
        "new": str(arguments.new),
        "top": {"base": base_top.name, "new": new_top.name},
        "cells_only_in_base": sorted(base_cells - new_cells),
        "cells_only_in_new": sorted(new_cells - base_cells),
        "layers": rows,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--json", type=Path)
    parser.add_argument("--metal-only", action="store_true", help="fail unless only routing layers differ")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 8)))
    arguments = parser.parse_args()
    verdict = "METAL-ONLY FAIL" if arguments.metal_only else "ERROR"

    for path in (arguments.base, arguments.new):
        if not path.is_file():
            print(f"{verdict}: cannot read {path}")
            return 1
    start = time.time()
    try:
        names = layer_names()
        result = compare(arguments, names)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"{verdict}: {error}")
        return 1
    result["seconds"] = round(time.time() - start, 1)

    # TABLE
    print(f"{'layer':<12} {'gds':>7} {'class':<7} {'xor um2':>12} {'polygons':>9} {'texts':>7}  result")
    for row in result["layers"]:
        print(f"{row['name'] or '?':<12} {row['layer']:>3}/{row['datatype']:<3} "
              f"{'metal' if row['routing'] else 'base':<7} {row['xor_area_um2']:>12.6f} "
              f"{row['xor_polygons']:>9} {row['text_changes']:>7}  {'DIFFERS' if row['differs'] else 'same'}")
    print(f"top cells: {result['top']['base']} and {result['top']['new']}")
    for side in ("base", "new"):
        cells = result[f"cells_only_in_{side}"]
        print(f"cells only in {side}: {len(cells)} {' '.join(cells[:8])}{' ...' if len(cells) > 8 else ''}")
    print(f"compared in {result['seconds']} s")

    # VERDICT
    problems = []
    unnamed = [f"{row['layer']}/{row['datatype']}" for row in result["layers"] if row["name"] is None]
    if unnamed:
        problems.append(f"layers not in the ASAP7 layer map: {' '.join(unnamed)}")
    changed = [row for row in result["layers"] if row["differs"]]
    if arguments.metal_only:
        if result["top"]["base"] != result["top"]["new"]:
            problems.append(f"top cell {result['top']['base']} became {result['top']['new']}")
        base_layers = [row["name"] or f"{row['layer']}/{row['datatype']}"
                       for row in changed if not row["routing"]]
        if base_layers:
            problems.append(f"base layers changed: {' '.join(base_layers)}")
        result["metal_only"] = "fail" if problems else "pass"
    result["problems"] = problems
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps(result, indent=1) + "\n")

    for problem in problems:
        print(f"{verdict}: {problem}")
    if arguments.metal_only and not problems:
        print("METAL-ONLY PASS")
    listed = " ".join(row["name"] or f"{row['layer']}/{row['datatype']}" for row in changed)
    print(f"MASK LAYERS CHANGED: {listed or 'none'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
