#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import CORNERS, DESIGN, MODES, OUT, PAD_UM, ROOT, SIGNAL_LAYERS, ViewError, bump_plan, \
    flow_variables, intersect, library_lists, timing_libraries  # noqa: E402

# Model arcs against the block's own port timing, both without derates. The model's clock sees no
# slew at its port, and it holds each port's wire as a lumped load. Scan chain ends are buffered
# beside their flops, far from the south edge, so the scan ports get the wider margin.
TOLERANCE_PS = 10.0
SCAN_TOLERANCE_PS = 30.0
MIN_OBSTRUCTED = 0.99
SHAPES_PER_PAD = 2                     # straps of the pad's own net under each pad
SESSION_SECONDS = 1800

# Interface prefixes and their edge, from the pin plan. Every other port is on the south edge.
EDGES = {"s_axis_": ("west", "M4"), "m_axis_": ("east", "M4")}
SOUTH = ("south", "M5")

COMMAND_PROCEDURES = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|(^|;)\s*source\s")
MACHINE_PATHS = re.compile(r"(^|[\s{\"'])/(opt|work|var|tmp|home|usr)/")


def tool(command, environment, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise ViewError(f"{Path(command[0]).name} ran past {SESSION_SECONDS} s, see {log}")
    text = Path(log).read_text()
    if result.returncode or re.search(r"^(\[ERROR|Error)", text, flags=re.M):
        raise ViewError(f"{Path(command[0]).name} failed, see {log}")
    return text


def sta(environment, log):
    command = ["sta", "-no_splash", "-exit", str(ROOT / "scripts/check_views_timing.tcl")]
    return tool(command, {"CHECK_TOP": DESIGN, "CHECK_SPEF": "", "CHECK_SLACKS": "", **environment}, log)


def netlist_ports(netlist):
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                              netlist.read_text(errors="replace")[:200000], flags=re.M)
    ports = {}
    lines = []
    for direction, high, low, name in declarations:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, declarations, lines


def wrapper(netlist, path):
    _, declarations, lines = netlist_ports(netlist)
    names = [name for _, _, _, name in declarations]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    path.write_text(f"module {DESIGN}_top ({', '.join(names)});\n" + "\n".join(lines) +
                    f"\n  {DESIGN} u_block (\n{connections}\n  );\nendmodule\n")


# ABSTRACT
def check_abstract(table, ports, failures, report):
    pins, obstructions = {}, {}
    size = None
    for line in table.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            name, direction, use, layer = words[1:5]
            pins.setdefault(name, []).append((direction, use, layer, tuple(float(w) for w in words[5:9])))
        elif words[0] == "OBS":
            obstructions.setdefault(words[1], []).append(tuple(float(w) for w in words[2:6]))
    width, height = size
    report.append(f"abstract {width:.3f} x {height:.3f} um, {len(pins)} pins")

    signal = {name: shapes for name, shapes in pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(set(ports) - set(signal)):
        failures.append(f"abstract: port {name} has no pin")
    for name in sorted(set(signal) - set(ports)):
        failures.append(f"abstract: pin {name} is no port of the netlist")
    for name, shapes in sorted(signal.items()):
        edge, layer = next((value for prefix, value in EDGES.items() if name.startswith(prefix)), SOUTH)
        for _, _, shape_layer, (x0, y0, x1, y1) in shapes:
            touching = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0}[edge]
            if not touching or shape_layer != layer:
                failures.append(f"abstract: {name} is on {shape_layer} at ({x0}, {y0}), planned on the {edge} edge on {layer}")

    pitch, first = bump_plan()
    columns = int((width - first) // pitch) + 1
    rows = int((height - first) // pitch) + 1
    pads = []
    for i in range(columns):
        for j in range(rows):
            x, y = first + i * pitch, first + j * pitch
            pads.append(("VDD" if (i + j) % 2 == 0 else "VSS",
                         (x - PAD_UM / 2, y - PAD_UM / 2, x + PAD_UM / 2, y + PAD_UM / 2)))
    for net in ("VDD", "VSS"):
        shapes = pins.get(net, [])
        if not shapes:
            failures.append(f"abstract: no {net} pin")
        for _, _, layer, box in shapes:
            if layer != "M9":
                failures.append(f"abstract: {net} pin shape on {layer}")
            under = [pad_net for pad_net, pad in pads if intersect(box, pad) == box]
            if under != [net]:
                failures.append(f"abstract: {net} pin at {box} is not under a {net} bump pad")
    for net, pad in pads:
        landed = sum(1 for _, _, _, box in pins.get(net, []) if intersect(box, pad))
        if landed < SHAPES_PER_PAD:
            failures.append(f"abstract: the {net} bump at ({pad[0] + PAD_UM / 2}, {pad[1] + PAD_UM / 2}) um lands on "
                            f"{landed} {net} pin shapes, planned on {SHAPES_PER_PAD}")
    report.append(f"abstract: {len(pads)} bumps, {len(pins.get('VDD', []))} VDD and {len(pins.get('VSS', []))} VSS pin shapes on M9")

    shares = []
    for layer in SIGNAL_LAYERS:
        boxes = obstructions.get(layer, [])
        share = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / (width * height)
        shares.append(f"{layer} {100 * share:.1f}%")
        if share < MIN_OBSTRUCTED:
            failures.append(f"abstract: {layer} is obstructed over {100 * share:.1f}% of the block")
        for name, shapes in signal.items():
            for _, _, pin_layer, pin in shapes:
                if pin_layer == layer and any(intersect(pin, box) for box in boxes):
                    failures.append(f"abstract: an obstruction on {layer} covers pin {name}")
    report.append("abstract: obstruction share " + ", ".join(shares))


# CONSTRAINTS
def check_constraints_text(path, failures):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if COMMAND_PROCEDURES.search(line):
            found.setdefault("calls a procedure of the sign-off command or sources a file", []).append(number)
        if "-reference_pin" in line:
            found.setdefault("counts a budget from a reference pin", []).append(number)
        if MACHINE_PATHS.search(line):
            found.setdefault("holds a machine path", []).append(number)
    for what, numbers in found.items():
        failures.append(f"{path.name}: {what} on {len(numbers)} lines, the first at line {numbers[0]}")


def read_cleanly(log, name, failures):
    text = Path(log).read_text()
    inside = text[text.index("CHECK constraints begin"): text.index("CHECK constraints end")]
    for line in inside.splitlines()[1:]:
        if re.search(r"warning|error", line, flags=re.I):
            failures.append(f"{name}: {line.strip()}")


def read_slacks(path):
    slacks, bounded, unconnected = {}, set(), set()
    for line in Path(path).read_text().splitlines():
        port, setup, hold, flag, cells = line.split("\t")
        slacks[port] = (float(setup), float(hold))
        if flag == "1":
            bounded.add(port)
        if cells == "0":
            unconnected.add(port)
    return slacks, bounded, unconnected


def compare(corner, block, model, skipped, failures, report):
    worst = {}
    compared = 0
    for port in sorted(set(block) | set(model)):
        if port in skipped:
            continue
        kind = "scan" if port.startswith("scan_") else "functional"
        for index, check in enumerate(("setup", "hold")):
            mine = block.get(port, (math.inf, math.inf))[index]
            theirs = model.get(port, (math.inf, math.inf))[index]
            if math.isinf(mine) and math.isinf(theirs):
                continue
            if math.isinf(mine) != math.isinf(theirs):
                failures.append(f"model {corner}: {port} {check} is timed on one side only "
                                f"(block {mine:.1f} ps, model {theirs:.1f} ps)")
                continue
            compared += 1
            difference = theirs - mine
            if abs(difference) >= abs(worst.get(kind, (0.0, ""))[0]):
                worst[kind] = (difference, f"{port} {check}")
            if abs(difference) > (SCAN_TOLERANCE_PS if kind == "scan" else TOLERANCE_PS):
                failures.append(f"model {corner}: {port} {check} slack {theirs:.1f} ps against the block's "
                                f"{mine:.1f} ps")
    if not compared:
        failures.append(f"model {corner}: no port was timed on both sides")
    largest = ", ".join(f"{kind} {value:+.1f} ps ({where})" for kind, (value, where) in sorted(worst.items()))
    report.append(f"model {corner}: {compared} port checks, largest differences {largest}")


def check(views, work, workers):
    failures, report = [], []

    expected = [f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}.lef"]
    expected += [f"{DESIGN}_{corner}{kind}" for corner in CORNERS for kind in (".lib", "_early.lib", ".spef")]
    expected += [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    missing = [name for name in expected if not (views / name).is_file()]
    if missing:
        raise ViewError(f"missing views: {', '.join(missing)}")

    libraries = timing_libraries(library_lists(), work / "liberty")
    tech_lef = flow_variables(["TECH_LEF"])["TECH_LEF"][0]
    netlist = views / f"{DESIGN}.v"
    ports, _, _ = netlist_ports(netlist)
    wrapper(netlist, work / "wrapper.v")

    # SESSIONS
    jobs = [(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
              str(ROOT / "scripts/check_views_abstract.tcl")],
             {"CHECK_TOP": DESIGN, "CHECK_TECH_LEF": tech_lef, "CHECK_LEF": str(views / f"{DESIGN}.lef"),
              "CHECK_OUT": str(work / "abstract.tsv"),
              "CHECK_MODELS": " ".join(str(views / f"{DESIGN}_{corner}{kind}.lib")
                                       for corner in CORNERS for kind in ("", "_early"))},
             work / "abstract.log")]
    for corner in CORNERS:
        sdc = str(views / f"{DESIGN}_func_{corner}.sdc")
        jobs.append((None, {"CHECK_LIBERTY": " ".join(libraries[corner]), "CHECK_NETLIST": str(netlist),
                            "CHECK_SPEF": str(views / f"{DESIGN}_{corner}.spef"), "CHECK_SDC": sdc,
                            "CHECK_SLACKS": str(work / f"block_{corner}.tsv")}, work / f"block_{corner}.log"))
        jobs.append((None, {"CHECK_LIBERTY": " ".join(libraries[corner] + [str(views / f"{DESIGN}_{corner}.lib")]),
                            "CHECK_EARLY": str(views / f"{DESIGN}_{corner}_early.lib"),
                            "CHECK_NETLIST": str(work / "wrapper.v"), "CHECK_TOP": f"{DESIGN}_top",
                            "CHECK_SDC": sdc, "CHECK_SLACKS": str(work / f"model_{corner}.tsv")},
                     work / f"model_{corner}.log"))
        for mode in MODES[1:]:
            jobs.append((None, {"CHECK_LIBERTY": " ".join(libraries[corner]), "CHECK_NETLIST": str(netlist),
                                "CHECK_SDC": str(views / f"{DESIGN}_{mode}_{corner}.sdc")},
                         work / f"{mode}_{corner}.log"))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(tool, command, environment, log) if command else pool.submit(sta, environment, log)
                   for command, environment, log in jobs]
        for future in futures:
            try:
                future.result()
            except ViewError as error:
                failures.append(str(error))

    # A failed session leaves the judgements that need it unmade, and each of those fails on its own.
    def judge(what, step, *details):
        try:
            step(*details)
        except (OSError, ValueError, AttributeError) as error:
            failures.append(f"{what} could not be judged: {error}")

    # ABSTRACT AND MODELS LOADED
    judge("the abstract", check_abstract, work / "abstract.tsv", ports, failures, report)
    loaded = (work / "abstract.log").read_text()
    for corner in CORNERS:
        for kind in ("", "_early"):
            if f"CHECK model {DESIGN}_{corner}{kind}.lib adds 1 cell" not in loaded:
                failures.append(f"OpenROAD did not read the {DESIGN} cell from {DESIGN}_{corner}{kind}.lib")

    # PARASITICS
    counts = []
    for corner in CORNERS:
        log = (work / f"block_{corner}.log").read_text()
        match = re.search(r"^CHECK loaded nets without parasitics (\d+)", log, flags=re.M)
        counts.append(f"{corner} {match.group(1) if match else 'unknown'}")
        if not match or match.group(1) != "0":
            failures.append(f"{DESIGN}_{corner}.spef leaves loaded nets without parasitics")
    report.append("parasitics: loaded nets without parasitics " + ", ".join(counts))

    # CONSTRAINTS
    for mode in MODES:
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}.sdc"
            check_constraints_text(views / name, failures)
            log = work / (f"block_{corner}.log" if mode == "func" else f"{mode}_{corner}.log")
            judge(name, read_cleanly, log, name, failures)
    report.append(f"constraints: {len(MODES) * len(CORNERS)} files checked")

    # MODEL AGAINST THE BLOCK
    def model_against_block(corner):
        text = (views / f"{DESIGN}_func_{corner}.sdc").read_text()
        clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\w+)\}\]", text, flags=re.M))
        block, bounded, unconnected = read_slacks(work / f"block_{corner}.tsv")
        model, _, _ = read_slacks(work / f"model_{corner}.tsv")
        compare(corner, block, model, clocks | bounded | unconnected, failures, report)
        report.append(f"model {corner}: left out, bounded by set_max_delay: {' '.join(sorted(bounded)) or 'none'}; "
                      f"connected to nothing: {' '.join(sorted(unconnected)) or 'none'}")

    for corner in CORNERS:
        judge(f"the {corner} model", model_against_block, corner)

    lines = list(report)
    groups = {}
    for line in failures:
        groups.setdefault(line.split(":")[0], []).append(line)
    for group in groups.values():
        lines += [f"FAIL {line}" for line in group[:5]]
        if len(group) > 5:
            lines.append(f"FAIL and {len(group) - 5} more like these")
    lines.append(f"VIEWS CHECK {'FAIL' if failures else 'PASS'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=OUT)
    parser.add_argument("--work", type=Path, help="folder for the check's own files, VIEWS/check unless given")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    work = (arguments.work or views / "check").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # The integration notes read the verdict from this file, so an old one goes before the check starts.
    report = work / "report.txt"
    report.unlink(missing_ok=True)
    try:
        lines = check(views, work, arguments.jobs)
    except ViewError as error:
        lines = [f"VIEWS CHECK FAIL: {error}"]
    for line in lines:
        print(line)
    report.write_text("\n".join(lines) + "\n")
    return 0 if lines[-1] == "VIEWS CHECK PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
