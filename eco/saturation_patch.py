import argparse
import json
import re
import sys

import odb

SEQUENTIAL = ("DFF", "SDF", "DLL", "ICG", "fakeram")
TIE_LOW = "TIELOx1_ASAP7_75t_L"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="release 1.3's routed block")
parser.add_argument("--out", required=True, help="patched block, unrouted on the changed nets")
parser.add_argument("--def-out", required=True)
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--report", required=True, help="the mapping, as JSON")
arguments = parser.parse_args()


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if len(nets) != 1:
        fail(f"{plain(inst.getName())} has {len(nets)} driven outputs")
    return nets[0]


def is_sequential(inst):
    return inst.getMaster().getName().startswith(SEQUENTIAL)


# COUNTER AND MESSAGE_ERROR REGISTERS
counter = {}
for inst in block.getInsts():
    match = re.match(r"u_core_regs\.error_count\[(\d+)\]\$", plain(inst.getName()))
    if match:
        counter[int(match.group(1))] = inst
if sorted(counter) != list(range(32)):
    fail(f"found error_count bits {sorted(counter)}, expected 0 to 31")
error_flags = [inst for inst in block.getInsts() if re.match(r"message_error\$", plain(inst.getName()))]
if len(error_flags) != 1:
    fail(f"found {len(error_flags)} message_error registers")
error_flag = error_flags[0]

# Every register here has only QN, so the counter's bits come inverted.
count_n = {}
for bit, inst in counter.items():
    count_n[bit] = inst.findITerm("QN").getNet()
error_n = error_flag.findITerm("QN").getNet()
if None in count_n.values() or error_n is None:
    fail("a register's QN is unconnected")

# NEXT-STATE CONE
# The combinational gates behind the counter's D pins. message_error's inverted output enters the
# cone at a few gates; those pins are moved to the gated flag.
cone = set()
stack = [counter[bit].findITerm("D").getNet() for bit in range(32)]
seen = set()
while stack:
    net = stack.pop()
    if net is None or net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_sequential(inst) or inst.getName() in cone:
            continue
        cone.add(inst.getName())
        stack.extend(other.getNet() for other in inst.getITerms()
                     if other.isInputSignal() and other.getNet() is not None)
entries = [iterm for iterm in error_n.getITerms()
           if iterm.isInputSignal() and iterm.getInst().getName() in cone]
if not entries:
    fail("message_error does not reach the counter's cone")

# The moved pins must reach nothing but the counter, or the change would leak into other logic.
endpoints = set()
stack = [iterm.getInst() for iterm in entries]
visited = set()
while stack:
    inst = stack.pop()
    if inst.getName() in visited:
        continue
    visited.add(inst.getName())
    net = output_net(inst)
    if net.getBTerms():
        endpoints.add(f"port {net.getName()}")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        load = iterm.getInst()
        if is_sequential(load):
            endpoints.add(f"{plain(load.getName())}/{iterm.getMTerm().getName()}")
        else:
            stack.append(load)
expected = {f"{plain(counter[bit].getName())}/D" for bit in range(32)}
if endpoints != expected:
    fail(f"the cone's message_error pins also reach {sorted(endpoints - expected)[:5]}")

# SPARE GROUPS
groups = {}
for inst in block.getInsts():
    match = re.match(r"spare_(g\d+)_([a-z0-9]+)_(\d+)$", inst.getName())
    if match:
        groups.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = inst


def group_centre(name):
    points = [centre(inst) for inst in groups[name].values()]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def unused(inst):
    tie = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
    return all(net is not None and net.getName().endswith("_tie") for net in tie) and \
        output_net_or_none(inst) is None


def output_net_or_none(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


for name, cells in groups.items():
    for inst in cells.values():
        if inst.getMaster().getName() != TIE_LOW and not unused(inst):
            fail(f"spare {inst.getName()} is already in use")

points = [centre(counter[bit]) for bit in range(32)]
counter_centre = (sum(point[0] for point in points) / 32, sum(point[1] for point in points) / 32)
entry_points = [centre(iterm.getInst()) for iterm in entries]
entry_centre = (sum(point[0] for point in entry_points) / len(entry_points),
                sum(point[1] for point in entry_points) / len(entry_points))

# MAPPING
# All ones is found from the inverted bits. Of the four groups nearest the counter, the two farthest
# from the cone's entry and the third (the hub) take the bits: NOR gates whose outputs a NAND3 joins,
# and an OR4. The hub's NOR3 joins the three NAND3s, and the NOR3 of the group nearest the entry
# joins the three OR4s, so that the two NOR3s are the halves of the all-ones flag. The hub's AOI22
# serves as a NOR2 (both pins of each pair on one bit), which makes exactly 32 inputs. The flag
# joins the counter's next state in the hub, beside its later half.
near_counter = sorted(groups, key=lambda name: (distance(group_centre(name), counter_centre), name))[:4]
far_first, far_second, hub, combine = sorted(
    near_counter, key=lambda name: (-distance(group_centre(name), entry_centre), name))
slots = []
for name in (far_first, far_second):
    slots += [(name, "nor3_0", pin) for pin in ("A", "B", "C")]
    slots += [(name, "nor2_0", pin) for pin in ("A", "B")]
    slots += [(name, "nor2_1", pin) for pin in ("A", "B")]
    slots += [(name, "or4_0", pin) for pin in ("A", "B", "C", "D")]
slots += [(hub, "nor2_0", pin) for pin in ("A", "B")]
slots += [(hub, "nor2_1", pin) for pin in ("A", "B")]
slots += [(hub, "aoi22_0", pin) for pin in ("A1", "B1")]
slots += [(hub, "or4_0", pin) for pin in ("A", "B", "C", "D")]
if len(slots) != 32:
    fail(f"{len(slots)} input slots for 32 bits")


# Each bit takes one slot, at the least sum of squared path lengths, found by pairwise swaps from a
# nearest-first start. A path runs from the register to its slot and on to the gate that joins the
# flag into the chain: an OR4's output through the NOR3 of the nearest group, a NOR's through the
# hub. Both halves have the same number of stages to their NOR3. The slow (RVT) registers, whose
# output is about 40 ps later, count twice.
slow = {bit for bit in range(32) if counter[bit].getMaster().getName().endswith("_R")}


def downstream(slot):
    if slot[1].startswith("or4"):
        return distance(group_centre(slot[0]), group_centre(combine)) + distance(group_centre(combine), group_centre(hub))
    return distance(group_centre(slot[0]), group_centre(hub))


def slot_cost(bit, slot):
    length = distance(points[bit], centre(groups[slot[0]][slot[1]])) + downstream(slot)
    return length * length * (2.0 if bit in slow else 1.0)


free = list(slots)
placed = {}
for bit in sorted(range(32), key=lambda bit: (bit not in slow, bit)):
    slot = min(free, key=lambda slot: (slot_cost(bit, slot), slot))
    free.remove(slot)
    placed[bit] = slot
improved = True
while improved:
    improved = False
    for first_bit in range(32):
        for second_bit in range(first_bit + 1, 32):
            now = slot_cost(first_bit, placed[first_bit]) + slot_cost(second_bit, placed[second_bit])
            swapped = slot_cost(first_bit, placed[second_bit]) + slot_cost(second_bit, placed[first_bit])
            if swapped < now - 1e-9:
                placed[first_bit], placed[second_bit] = placed[second_bit], placed[first_bit]
                improved = True
assignment = {slot: bit for bit, slot in placed.items()}

inputs_of = {}
for (group, cell, pin), bit in assignment.items():
    inputs_of.setdefault((group, cell), {})[pin] = count_n[bit].getName()
hub_nor = inputs_of[(hub, "aoi22_0")]
hub_nor["A2"] = hub_nor["A1"]
hub_nor["B2"] = hub_nor["B1"]

plan = [
    # cell, inputs by pin, output net
    ((far_first, "nor3_0"), None, "eco_sat_p0"),
    ((far_first, "nor2_0"), None, "eco_sat_p1"),
    ((far_first, "nor2_1"), None, "eco_sat_p2"),
    ((far_first, "or4_0"), None, "eco_sat_z0"),
    ((far_first, "nand3_0"), {"A": "eco_sat_p0", "B": "eco_sat_p1", "C": "eco_sat_p2"}, "eco_sat_n0"),
    ((far_second, "nor3_0"), None, "eco_sat_p3"),
    ((far_second, "nor2_0"), None, "eco_sat_p4"),
    ((far_second, "nor2_1"), None, "eco_sat_p5"),
    ((far_second, "or4_0"), None, "eco_sat_z1"),
    ((far_second, "nand3_0"), {"A": "eco_sat_p3", "B": "eco_sat_p4", "C": "eco_sat_p5"}, "eco_sat_n1"),
    ((hub, "nor2_0"), None, "eco_sat_p6"),
    ((hub, "nor2_1"), None, "eco_sat_p7"),
    ((hub, "aoi22_0"), None, "eco_sat_p8"),
    ((hub, "or4_0"), None, "eco_sat_z2"),
    ((hub, "nand3_0"), {"A": "eco_sat_p6", "B": "eco_sat_p7", "C": "eco_sat_p8"}, "eco_sat_n2"),
    ((hub, "nor3_0"), {"A": "eco_sat_n0", "B": "eco_sat_n1", "C": "eco_sat_n2"}, "eco_sat_a"),
    ((combine, "nor3_0"), {"A": "eco_sat_z0", "B": "eco_sat_z1", "C": "eco_sat_z2"}, "eco_sat_b"),
]

# ENTRIES
# The entry gate that reaches the most counter bits heads the carry chain. Where it is an OR gate
# with message_error's inverted copy as one input, its output is ORed with the flag instead, which
# is the same function and keeps the gate out of the flag's path into the chain. An AO22 does that
# for the chain's next gate alone, and an OAI22 on inverted inputs (an OR2) for the gate's other
# loads. The other entry pins take message_error ORed with the flag.
def reach(inst):
    found = set()
    seen_gates = set()
    stack = [inst]
    while stack:
        gate = stack.pop()
        if gate.getName() in seen_gates:
            continue
        seen_gates.add(gate.getName())
        for iterm in output_net(gate).getITerms():
            if not iterm.isInputSignal():
                continue
            if is_sequential(iterm.getInst()):
                found.add(iterm.getInst().getName())
            else:
                stack.append(iterm.getInst())
    return len(found)


head = max((iterm.getInst() for iterm in entries), key=lambda inst: (reach(inst), inst.getName()))
output_gated = [head.getName()] if head.getMaster().getName().startswith("OR") else []
input_gated = [iterm for iterm in entries if iterm.getInst().getName() not in output_gated]
finals = []
plan.append(((hub, "and2_0"), {"A": "eco_sat_a", "B": "eco_sat_b"}, "eco_sat_full"))
for name in output_gated:
    source = output_net(block.findInst(name)).getName()
    loads = [iterm for iterm in block.findNet(source).getITerms() if iterm.isInputSignal()]
    critical = max(loads, key=lambda iterm: (reach(iterm.getInst()), iterm.getInst().getName()))
    plan.append(((hub, "ao22_0"), {"A1": "eco_sat_a", "A2": "eco_sat_b", "B1": source, "B2": source},
                 "eco_sat_chain_n"))
    finals.append((name, source, "eco_sat_chain_n", [critical]))
    others = [iterm for iterm in loads if iterm.getInst().getName() != critical.getInst().getName()]
    if others:
        plan.append(((hub, "inv_0"), {"A": source}, "eco_sat_chain"))
        plan.append(((hub, "inv_1"), {"A": "eco_sat_full"}, "eco_sat_not_full"))
        plan.append(((hub, "oai22_0"), {"A1": "eco_sat_chain", "A2": "eco_sat_chain", "B1": "eco_sat_not_full",
                                        "B2": "eco_sat_not_full"}, "eco_sat_low_n"))
        finals.append((name, source, "eco_sat_low_n", others))
if input_gated:
    plan.append(((hub, "or2_0"), {"A": error_n.getName(), "B": "eco_sat_full"}, "eco_sat_error_n"))
    finals.append((None, error_n.getName(), "eco_sat_error_n", input_gated))

# EDITS
changed = {error_n.getName()}
changed.update(count_n[bit].getName() for bit in range(32))
used = []
for (group, cell), inputs, output in plan:
    inst = groups[group].get(cell)
    if inst is None:
        fail(f"group {group} has no {cell}")
    if inputs is None:
        inputs = inputs_of[(group, cell)]
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        pin = iterm.getMTerm().getName()
        if pin not in inputs:
            fail(f"{inst.getName()}/{pin} has no source in the plan")
        tie = iterm.getNet()
        changed.add(tie.getName())
        tie.setDoNotTouch(False)
        iterm.disconnect()
        tie.setDoNotTouch(True)
        net = block.findNet(inputs[pin])
        if net is None:
            net = odb.dbNet_create(block, inputs[pin])
        iterm.connect(net)
    net = block.findNet(output) or odb.dbNet_create(block, output)
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            iterm.connect(net)
    changed.add(output)
    used.append({"cell": inst.getName(), "master": inst.getMaster().getName(), "group": group,
                 "inputs": inputs, "output": output})

for gate, source, output, moved in finals:
    gated = block.findNet(output)
    for iterm in moved:
        iterm.disconnect()
        iterm.connect(gated)
    changed.add(source)

# Changed nets are rerouted whole, so their old wires go.
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setWireOrdered(False)

odb.write_db(db, arguments.out)
odb.write_def(block, arguments.def_out)
with open(arguments.nets, "w") as handle:
    handle.write("\n".join(sorted(changed)) + "\n")
report = {
    "groups": {"bits": [far_first, far_second], "hub": hub, "combine": combine},
    "counter_centre_um": counter_centre,
    "entry_pins": [f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}" for iterm in entries],
    "output_gated": [plain(name) for name in output_gated],
    "used": used,
    "changed_nets": sorted(changed),
}
with open(arguments.report, "w") as handle:
    json.dump(report, handle, indent=2)
print(f"ECO patch: {len(used)} spare gates in groups {', '.join(near_counter)}, "
      f"{len(entries)} entry pins, {len(output_gated)} of them gated at their OR gate's output, "
      f"{len(changed)} nets to route")
