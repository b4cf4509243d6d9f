import argparse
import json
import re
import sys

import odb

NAME = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_(\d+)$")
TIE = "tielo"


def signal_iterms(inst, direction):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == direction:
            yield iterm


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", default="flow/spares.json")
    parser.add_argument("--inserted", help="database written where the spares were inserted, to compare places with")
    parser.add_argument("--json", help="group table for the integration notes and the spare map")
    parser.add_argument("--used", help="the ECO's mapping, whose listed spares are in use")
    parser.add_argument("--remove-group", help="group deleted in memory before the check (a bad input)")
    parser.add_argument("--read-output", help="spare whose output is joined in memory to a design net before the check (a bad input)")
    arguments = parser.parse_args()

    with open(arguments.plan) as source:
        plan = json.load(source)
    reach = plan["reach_um"]
    wanted = {entry["kind"]: (entry["master"], entry["count"]) for entry in plan["group"]}
    wanted[TIE] = (plan["tie"], 1)

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    failures = []

    # BAD INPUTS
    if arguments.remove_group:
        doomed = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{arguments.remove_group}_")]
        if not doomed:
            sys.exit(f"error: no spare group {arguments.remove_group}")
        for inst in doomed:
            inst.setDoNotTouch(False)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(False)
            odb.dbInst.destroy(inst)
    if arguments.read_output:
        spare = block.findInst(arguments.read_output)
        if spare is None:
            sys.exit(f"error: no spare {arguments.read_output}")
        output = next(signal_iterms(spare, "OUTPUT"))
        victim = next(inst for inst in block.getInsts()
                      if not inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("INVx1"))
        target = next(signal_iterms(victim, "INPUT"))
        spare.setDoNotTouch(False)
        victim.setDoNotTouch(False)
        target.disconnect()
        net = output.getNet() or odb.dbNet.create(block, f"{arguments.read_output}_read")
        output.connect(net)
        target.connect(net)

    # USED SPARES
    # A spare that an ECO has taken is held to the ECO's mapping instead of its tie: every input on
    # the mapped net, its output driving the mapped net, and no clock or port.
    used = {}
    if arguments.used:
        with open(arguments.used) as source:
            for entry in json.load(source)["used"]:
                used[entry["cell"]] = entry

    # GROUPS
    groups = {}
    for inst in block.getInsts():
        match = NAME.match(inst.getName())
        if inst.getName().startswith("spare_") and not match:
            failures.append(f"{inst.getName()}: name is not spare_<group>_<kind>_<n>")
            continue
        if match:
            groups.setdefault(match.group(1), []).append((match.group(2), inst))
    if not groups:
        failures.append("no spare cells found")

    complete = {}
    table = []
    for group, members in sorted(groups.items()):
        counts = {}
        for kind, inst in members:
            counts[kind] = counts.get(kind, 0) + 1
            if kind not in wanted:
                failures.append(f"{inst.getName()}: kind {kind} is not in the plan's group")
            elif inst.getMaster().getName() != wanted[kind][0]:
                failures.append(f"{inst.getName()}: {inst.getMaster().getName()}, the plan gives {wanted[kind][0]}")
        missing = [f"{kind} {count - counts.get(kind, 0)}" for kind, (_, count) in wanted.items()
                   if counts.get(kind, 0) < count]
        if missing:
            failures.append(f"group {group} is incomplete: missing {', '.join(missing)}")
        boxes = [inst.getBBox() for _, inst in members]
        x0, y0 = min(box.xMin() for box in boxes), min(box.yMin() for box in boxes)
        x1, y1 = max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)
        centre = ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
        if not missing:
            complete[group] = centre
        table.append({"group": group, "x": round(centre[0], 2), "y": round(centre[1], 2),
                      "box": [round(value / units, 3) for value in (x0, y0, x1, y1)],
                      "cells": len(members), "complete": not missing})

    # TIES, OUTPUTS, CHAINS AND CLOCKS
    # Every signal input of a spare is on a net driven by a tie cell of its own group, and nothing
    # reads a spare's output but the tie net's own spare loads.
    spares = [inst for members in groups.values() for _, inst in members]
    for name in used:
        if block.findInst(name) is None or not NAME.match(name):
            failures.append(f"{name}: the ECO's mapping names a spare that is not in the block")
    for inst in spares:
        group = NAME.match(inst.getName()).group(1)
        if inst.getName() in used:
            entry = used[inst.getName()]
            for iterm in signal_iterms(inst, "INPUT"):
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                wanted_net = entry["inputs"].get(pin)
                if net is None or net.getName() != wanted_net:
                    failures.append(f"{inst.getName()}/{pin} is on {net.getName() if net else 'nothing'}, "
                                    f"the ECO maps {wanted_net}")
                elif net.getSigType() == "CLOCK" or net.getBTerms():
                    failures.append(f"{inst.getName()}/{pin} is on a clock or port net ({net.getName()})")
            for iterm in signal_iterms(inst, "OUTPUT"):
                net = iterm.getNet()
                if net is None or net.getName() != entry["output"]:
                    failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives "
                                    f"{net.getName() if net else 'nothing'}, the ECO maps {entry['output']}")
                elif not [other for other in net.getITerms() if other.isInputSignal()]:
                    failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives no load")
                elif net.getBTerms():
                    failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives a port")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                failures.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            continue
        for iterm in signal_iterms(inst, "INPUT"):
            net = iterm.getNet()
            label = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if net is None:
                failures.append(f"{label} is unconnected")
                continue
            if net.getSigType() == "CLOCK":
                failures.append(f"{label} is on clock net {net.getName()}")
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1 or not NAME.match(drivers[0].getInst().getName()) \
                    or NAME.match(drivers[0].getInst().getName()).group(2) != TIE \
                    or NAME.match(drivers[0].getInst().getName()).group(1) != group:
                failures.append(f"{label} is not tied by its group's tie cell (net {net.getName()})")
            if net.getBTerms():
                failures.append(f"{label} is on a net with a port ({net.getName()})")
        for iterm in signal_iterms(inst, "OUTPUT"):
            net = iterm.getNet()
            if net is None:
                continue
            readers = [other for other in net.getITerms() if other.isInputSignal()]
            if net.getBTerms():
                failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives a port")
            for reader in readers:
                name = reader.getInst().getName()
                own = NAME.match(name) and NAME.match(name).group(1) == group
                if NAME.match(inst.getName()).group(2) != TIE or not own:
                    failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is read by {name}/{reader.getMTerm().getName()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            failures.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")

    # PLACES
    # The spares stay where the placement step put them.
    if arguments.inserted:
        before = odb.dbDatabase.create()
        odb.read_db(before, arguments.inserted)
        moved = 0
        for old in before.getChip().getBlock().getInsts():
            if not NAME.match(old.getName()):
                continue
            new = block.findInst(old.getName())
            if new is None:
                failures.append(f"{old.getName()} is gone since insertion")
            elif new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient() \
                    or new.getMaster().getName() != old.getMaster().getName():
                moved += 1
                if moved <= 5:
                    failures.append(f"{old.getName()} moved or changed since insertion")
        if moved > 5:
            failures.append(f"{moved} spares moved or changed since insertion in all")

    # REACH
    # Manhattan distance from each register's centre to the centre of the nearest complete group. A
    # group stays complete as inserted once an ECO has used some of it; the distance to the nearest
    # group with every spare still free is reported beside it.
    groups_used = {NAME.match(name).group(1) for name in used if NAME.match(name)}
    free_groups = {group: centre for group, centre in complete.items() if group not in groups_used}
    registers = 0
    worst = (0.0, None)
    worst_free = (0.0, None)
    far = []
    far_free = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or NAME.match(inst.getName()):
            continue
        registers += 1
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units
        nearest = min((abs(x - gx) + abs(y - gy) for gx, gy in complete.values()), default=float("inf"))
        if nearest > worst[0]:
            worst = (nearest, inst.getName())
        nearest_free = min((abs(x - gx) + abs(y - gy) for gx, gy in free_groups.values()), default=float("inf"))
        if nearest_free > worst_free[0]:
            worst_free = (nearest_free, inst.getName())
        if nearest_free > reach:
            far_free += 1
        if nearest > reach:
            far.append((nearest, inst.getName()))
    if registers == 0:
        failures.append("no registers found")
    if far:
        far.sort(reverse=True)
        failures.append(f"{len(far)} registers farther than {reach} um from a complete spare group, "
                        f"worst {far[0][1]} at {far[0][0]:.1f} um")

    # REPORT
    cells = sum(group["cells"] for group in table)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / units / units
    print(f"spare groups: {len(table)}, complete {len(complete)}")
    print(f"spare cells: {cells}, area {area:.1f} um2")
    print(f"registers: {registers}, farthest from a complete group {worst[0]:.1f} um ({worst[1]}), reach {reach} um")
    if arguments.used:
        print(f"spares in use: {len(used)} in groups {', '.join(sorted(groups_used))}; farthest register from a "
              f"group with every spare free {worst_free[0]:.1f} um ({worst_free[1]}), {far_free} beyond {reach} um")
    if arguments.json:
        with open(arguments.json, "w") as target:
            json.dump({"reach_um": reach, "cells": cells, "area_um2": round(area, 2), "registers": registers,
                       "worst_um": round(worst[0], 2), "used": sorted(used), "used_groups": sorted(groups_used),
                       "worst_free_um": round(worst_free[0], 2), "beyond_free": far_free,
                       "passed": not failures, "groups": table}, target, indent=1)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("spare check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
