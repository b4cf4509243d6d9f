import os
import sys

import odb

results = os.environ["RESULTS_DIR"]


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


changed = set(open(f"{results}/6_0_eco_nets.txt").read().split())
scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, f"{results}/6_0_eco_scratch.odb")
block = scratch_db.getChip().getBlock()

# SPLICE
# The changed nets' wires are copied into the patched database by name, path by path, so that the
# held nets keep their regular wires there.
target_db = odb.dbDatabase.create()
odb.read_db(target_db, f"{results}/6_0_eco_patched.odb")
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def layer_of(decoder):
    return target_tech.findLayer(decoder.getLayer().getName())


copied = 0
for name in sorted(changed):
    source_net = block.findNet(name)
    target_net = target.findNet(name)
    if source_net is None or target_net is None:
        fail(f"net {name} is missing after routing")
    source_wire = source_net.getWire()
    if source_wire is None:
        continue
    if target_net.getWire() is not None:
        fail(f"net {name} is already routed in the patched block")
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer_of(decoder), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer_of(decoder), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer_of(decoder),
                                       decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(point[0], point[1])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(point[0], point[1], point[2])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(
                target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"net {name}: via {decoder.getVia().getName()} is not in the patched block")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            # The binding cannot return the rectangle, so it is read from the wire's own data: the
            # opcode holds the first offset and three operands follow.
            index = decoder.getJunctionId()
            if source_wire.getOpcode(index) & 0x1F != 14 or \
                    any(source_wire.getOpcode(index + step) & 0x1F != 11 for step in (1, 2, 3)):
                fail(f"net {name}: unexpected data at the patch rectangle {index}")
            encoder.addRect(*(source_wire.getData(index + step) for step in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"net {name}: non-default rule in the new wiring")
        else:
            fail(f"net {name}: unknown opcode {opcode}")
    encoder.end()
    copied += 1

# Each copied net must give the same shapes as the scratch block's.
def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            box = item.getBox()
            layer = item.getTechLayer().getName() if not item.isVia() else \
                (item.getTechVia() or item.getVia()).getName()
            found.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


for name in sorted(changed):
    source_wire = block.findNet(name).getWire()
    if source_wire is None:
        continue
    if shapes(source_wire) != shapes(target.findNet(name).getWire()):
        fail(f"net {name}: the copied wire differs from the routed one")

odb.write_db(target_db, f"{results}/6_1_fill.odb")
print(f"ECO route: {copied} nets routed and copied into 6_1_fill.odb")
