import argparse
import sys

import odb

MAX_SLVT_SHARE = 0.35

# ASAP7 cell names end in the threshold flavour: _SL, _L or _R.
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavour(name):
    for suffix, label in FLAVOURS.items():
        if name.endswith(suffix):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--swap-to-slvt", type=float, default=0.0,
                        help="share of cells moved to SLVT in memory before counting (a bad input for the check)")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL)]
    if arguments.swap_to_slvt:
        step = max(1, round(1 / arguments.swap_to_slvt))
        for inst in cells[::step]:
            name = inst.getMaster().getName()
            for suffix in ("_R", "_L"):
                if name.endswith(suffix):
                    twin = database.findMaster(name[: -len(suffix)] + "_SL")
                    if twin is not None:
                        inst.swapMaster(twin)

    count, area, unknown = {}, {}, []
    for inst in cells:
        master = inst.getMaster()
        label = flavour(master.getName())
        if label is None:
            unknown.append(master.getName())
            continue
        count[label] = count.get(label, 0) + 1
        area[label] = area.get(label, 0.0) + master.getWidth() * master.getHeight() / units / units

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} cells of no known flavour, such as {sorted(set(unknown))[0]}")
    total = sum(count.values())
    if total == 0:
        failures.append("no standard cells found")
    else:
        total_area = sum(area.values())
        for label in ("LVT", "RVT", "SLVT"):
            print(f"{label:5s} {count.get(label, 0):7d} cells ({100 * count.get(label, 0) / total:5.1f}%), "
                  f"{area.get(label, 0.0):9.1f} um2 ({100 * area.get(label, 0.0) / total_area:5.1f}%)")
        spares = [inst for inst in cells if inst.getName().startswith("spare_")]
        spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / units / units
        print(f"cells {total} with spares, {total - len(spares)} without; spares {len(spares)} "
              f"({100 * len(spares) / total:.2f}%), {spare_area:.1f} um2")
        share = count.get("SLVT", 0) / total
        if share > MAX_SLVT_SHARE:
            failures.append(f"SLVT is {100 * share:.1f}% of the cells, above {100 * MAX_SLVT_SHARE:.0f}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("CELL MIX FAIL" if failures else "CELL MIX PASS")
    sys.exit(1 if failures else 0)


main()
