import os
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
threads = int(os.environ.get("NUM_CORES", "8"))


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


changed = set(open(f"{results}/6_0_eco_nets.txt").read().split())

# SCRATCH BLOCK
# The detailed router on the routed database stopped with DRT-1231 on nets that the ECO had not
# touched, and it moves neighbours' wires. Here it runs in a block of its own, read from the DEF, in
# which every held net is special and its wires are special wires, so that only the changed nets are
# routed and everything else is an obstacle.
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/6_0_eco_patched.def")
block = design.getBlock()

held_nets = 0
held_shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia() or item.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = item.getBox()
                odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held_nets += 1
print(f"ECO route: {held_nets} held nets as special, {held_shapes} shapes; {len(changed)} nets to route")

# KEEP-OUTS
# Where an earlier round left a marker between a changed net and a held one, the held net's wires on
# that layer within 50 nm of the marker get an obstruction 10 nm larger than themselves, so that the
# new wires keep clear of their corners. The router's own check here misses corner spacing against
# special wires. A marker with no held wire near it (a pin) gets an obstruction over itself.
units = block.getDbUnitsPerMicron()
near = 50 * units // 1000
bloat = 10 * units // 1000
keep_outs = 0
blockages = f"{results}/6_0_eco_blockages.txt"
if os.path.exists(blockages):
    for line in open(blockages):
        fields = line.split()
        if not fields:
            continue
        layer = design.getDb().getTech().findLayer(fields[0])
        x0, y0, x1, y1 = (round(float(value) * units) for value in fields[1:5])
        boxes = []
        for name in fields[6:]:
            net = block.findNet(name)
            if net is None or name in changed:
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != fields[0]:
                        continue
                    if box.xMin() - near <= x1 and box.xMax() + near >= x0 and \
                            box.yMin() - near <= y1 and box.yMax() + near >= y0:
                        boxes.append((box.xMin() - bloat, box.yMin() - bloat, box.xMax() + bloat, box.yMax() + bloat))
        if not boxes:
            boxes = [(x0 - bloat, y0 - bloat, x1 + bloat, y1 + bloat)]
        for box in boxes:
            odb.dbObstruction_create(block, layer, *box)
            keep_outs += 1
print(f"ECO route: {keep_outs} keep-outs from earlier rounds")

# ROUTE
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7")
design.evalTclString(f"global_route -congestion_report_file {reports}/6_0_eco_congestion.rpt -verbose")
design.evalTclString(f"detailed_route -output_drc {reports}/6_0_eco_route_drc.rpt -droute_end_iter 30 -verbose 1")
odb.write_db(design.getDb(), f"{results}/6_0_eco_scratch.odb")

# Only the changed nets carry regular wires here, so this judges the new routing alone. No diode can
# be added, so a violation stops the stage.
violations = design.getAntennaChecker().checkAntennas(None, threads, False)
if violations:
    fail(f"{violations} antenna violations on the changed nets")

unrouted = sorted(name for name in changed if block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    fail(f"{len(unrouted)} changed nets left unrouted: {unrouted[:5]}")

print("ECO route: every changed net routed in the scratch block")
