#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
DESIGN = "jihlava_psr"
RESULTS = ROOT / "build/flow/results/asap7/jihlava_psr/base"
OUT = ROOT / "build/views"
# The folder whose flow/ and constraints/ the sessions read: this checkout, or the speed grade 1100's
# laid-out sources (build/grade1100/src).
SOURCE = ROOT
MODES = ("func", "shift", "mbist")

# The flow's library lists for each corner, named as sign-off names its corners.
CORNERS = {
    "SS": ("SLOW_LIB_FILES",),
    "TT": ("TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"),
    "FF": ("FAST_LIB_FILES",),
}

# write_timing_model sets port delays, loads and derates aside, and would count a driver into every arc.
MODEL_LEAVES_OUT = ("set_driving_cell", "set_input_delay", "set_output_delay", "set_load", "set_timing_derate")

PAD_UM = 16.0
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SESSION_SECONDS = 3600


class ViewError(Exception):
    pass


def flow_variables(names):
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={SOURCE / 'flow/config.mk'}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=SOURCE, capture_output=True, text=True)
    if result.returncode:
        raise ViewError(f"the flow did not print {' '.join(names)}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, files = line.partition(": ")
        values[name] = files.split()
    return values


def library_lists():
    values = flow_variables(sorted({name for names in CORNERS.values() for name in names}))
    lists = {}
    for corner, names in CORNERS.items():
        files = [path for name in names for path in values.get(name, [])]
        if not files:
            raise ViewError(f"no Liberty files for {corner}")
        missing = [path for path in files if not Path(path).exists()]
        if missing:
            raise ViewError(f"{corner}: {missing[0]} does not exist")
        lists[corner] = files
    return lists


# An ICG whose SE or ENA is held high passes no rising edge in OpenSTA through its conditional
# clock arc, which leaves every gated register unclocked in shift mode. The sessions read copies of
# the sequential libraries with that condition taken off, as sign-off reads them.
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def timing_libraries(lists, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = {}
    for corner, files in lists.items():
        copies[corner] = []
        for path in files:
            if "_SEQ_" not in Path(path).name:
                copies[corner].append(path)
                continue
            lines = Path(path).read_text().splitlines()
            for index, line in enumerate(lines):
                if line.strip() == ICG_CONDITION and "combinational_fall" in lines[index - 1]:
                    lines[index] = ""
            copy = folder / Path(path).name
            copy.write_text("\n".join(lines) + "\n")
            copies[corner].append(str(copy))
    return copies


def openroad(script, environment, log):
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SOURCE / script)]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=SOURCE, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise ViewError(f"{script} ran past {SESSION_SECONDS} s, see {log}")
    text = Path(log).read_text()
    if result.returncode or re.search(r"^(\[ERROR|Error)", text, flags=re.M):
        raise ViewError(f"{script} failed, see {log}")
    return text


# PLAIN CONSTRAINTS
def commands(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.startswith("#")]


def netlist_buses(netlist):
    buses = {}
    header = netlist.read_text(errors="replace")[:200000]
    for high, low, name in re.findall(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", header, flags=re.M):
        buses[name] = abs(int(high) - int(low)) + 1
    return buses


def port_list(ports, buses):
    bits = {}
    singles = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            singles.append(port)
    names = list(singles)
    for bus, indices in bits.items():
        if len(indices) == buses.get(bus, -1):
            names.append(f"{bus}[*]")
        else:
            names.extend(f"{bus}[{index}]" for index in sorted(indices))
    return "[get_ports {" + " ".join(names) + "}]"


PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*?) \[get_ports \{([^}]+)\}\]$")
PORT_SETTING = re.compile(r"^(set_load|set_driving_cell) (.*?) \[get_ports \{([^}]+)\}\]$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")


def plain_constraints(raw, arrivals, buses, mode, corner):
    groups = {}
    order = []
    used = {}
    for line in commands(raw):
        delay = PORT_DELAY.match(line)
        setting = PORT_SETTING.match(line)
        if delay:
            command, value, options, port = delay.groups()
            value = float(value)
            reference = REFERENCE.search(options)
            if reference:
                pin = reference.group(1)
                if pin not in arrivals:
                    raise ViewError(f"{mode} {corner}: no arrival for the reference pin {pin}")
                late, early = arrivals[pin]
                arrival = early if " -min" in options else late
                value = value + arrival if command == "set_input_delay" else value - arrival
                options = REFERENCE.sub("", options)
                clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", options).group(1)
                used[clock] = (pin, late, early)
            key = (command, f"{value:.3f}", options)
        elif setting:
            command, options, port = setting.groups()
            key = (command, "", options)
        else:
            order.append(line)
            continue
        if key not in groups:
            groups[key] = []
            order.append(key)
        groups[key].append(port)

    lines = []
    for item in order:
        if isinstance(item, str):
            lines.append(item)
        else:
            command, value, options = item
            words = [command, value, options, port_list(groups[item], buses)]
            lines.append(" ".join(word for word in words if word))

    header = [f"# Jihlava-PSR constraints, {mode} mode at {corner}, written by make views.",
              "# Each port budget counts from its clock's reference register, whose arrival at this corner",
              "# is added in (late for -max, early for -min):"]
    for clock, (pin, late, early) in sorted(used.items()):
        header.append(f"#   {clock}: {pin}, {late:.3f} ps late, {early:.3f} ps early")
    return "\n".join(header + ["set_units -time ps -capacitance fF"] + lines) + "\n"


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        pin, late, early = line.split("\t")
        arrivals[pin] = (float(late), float(early))
    return arrivals


# EARLY MODEL
# write_timing_model gives each clock-to-output arc the latest arrival at the port. The early model
# moves each arc down by the spread between the latest and the earliest arrival at its port, so
# that a top reading it with read_liberty -min times hold against the earliest output.
def read_spread(path):
    spread = {}
    for line in Path(path).read_text().splitlines():
        port, late_rise, early_rise, late_fall, early_fall = line.split("\t")
        times = [float(value) for value in (late_rise, early_rise, late_fall, early_fall)]
        if any(math.isinf(value) for value in times):
            continue
        spread[port] = {"cell_rise": times[0] - times[1], "cell_fall": times[2] - times[3]}
    return spread


def early_model(late, spread, corner):
    lines = []
    pin = timing_type = table = None
    clocked = {}
    for line in late.splitlines():
        words = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{', words)
        if match:
            pin = match.group(1)
        elif words.startswith("library ("):
            line = line.replace(f"{DESIGN}_{corner}", f"{DESIGN}_{corner}_early")
        elif words.startswith("timing()"):
            timing_type = None
        elif words.startswith("timing_type :"):
            timing_type = words.split(":")[1].strip(" ;")
            if timing_type in ("rising_edge", "falling_edge"):
                clocked[pin] = clocked.get(pin, 0) + 1
        elif re.match(r"\w+\(", words) and not words.startswith(("values", "index_")):
            table = words.split("(")[0]
        elif words.startswith("values(") and timing_type in ("rising_edge", "falling_edge") \
                and table in ("cell_rise", "cell_fall"):
            if pin not in spread:
                raise ViewError(f"{corner}: no early arrival for {pin}")
            shift = spread[pin][table]
            numbers = [float(value) - shift for value in re.findall(r"[-0-9.eE+]+", words[len("values("):])]
            line = line[: line.index("values(")] + 'values("' + ",".join(f"{value:.5f}" for value in numbers) + '");'
        lines.append(line)
    several = [name for name, count in clocked.items() if count > 1]
    if several:
        raise ViewError(f"{corner}: {several[0]} has clock-to-output arcs from more than one clock edge")
    return "\n".join(lines) + "\n"


# ABSTRACT
def bump_plan():
    text = (SOURCE / "flow/pdn.tcl").read_text()
    values = {}
    for name in ("bump_pitch", "bump_first"):
        match = re.search(rf"^set {name} ([0-9.]+)", text, flags=re.M)
        if not match:
            raise ViewError(f"flow/pdn.tcl sets no {name}")
        values[name] = float(match.group(1))
    return values["bump_pitch"], values["bump_first"]


def intersect(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(box, holes):
    holes = [hole for hole in (intersect(box, hole) for hole in holes) if hole]
    edges = sorted({box[0], box[2]} | {x for hole in holes for x in (hole[0], hole[2])})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        covering = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        y = box[1]
        for bottom, top in covering:
            if bottom > y:
                pieces.append((left, y, right, bottom))
            y = max(y, top)
        if y < box[3]:
            pieces.append((left, y, right, box[3]))
    return pieces


def rect_lines(boxes):
    return [f"        RECT {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;" for box in boxes]


def abstract(raw, straps, spacing):
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", raw, flags=re.M)
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", raw, flags=re.M | re.S)
    signal_blocks = []
    windows = {}
    for name, body in pins:
        if name in ("VDD", "VSS"):
            continue
        signal_blocks.append(f"  PIN {name}\n{body}  END {name}\n")
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                margin = spacing.get(layer, 0.0)
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                windows.setdefault(layer, []).append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))

    pitch, first = bump_plan()
    supply = {"VDD": [], "VSS": []}
    m9 = [(net, box) for net, layer, box in straps if layer == "M9"]
    columns = int((die[2] - first) // pitch) + 1
    rows = int((die[3] - first) // pitch) + 1
    for i in range(columns):
        for j in range(rows):
            x, y = first + i * pitch, first + j * pitch
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            pad = (x - PAD_UM / 2, y - PAD_UM / 2, x + PAD_UM / 2, y + PAD_UM / 2)
            landed = [box for strap_net, strap in m9 if strap_net == net for box in [intersect(strap, pad)] if box]
            if not landed:
                raise ViewError(f"no {net} strap on M9 under the bump at ({x}, {y}) um")
            supply[net].extend(landed)

    blocks = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        blocks.append("\n".join([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                                 "      LAYER M9 ;"] + rect_lines(supply[net]) + ["    END", f"  END {net}", ""]))

    landed = supply["VDD"] + supply["VSS"]
    obstruction = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        obstruction += [f"    LAYER {layer} ;"] + rect_lines(subtract(die, windows.get(layer, [])))
    obstruction += ["    LAYER M8 ;"] + rect_lines(box for _, layer, box in straps if layer == "M8")
    obstruction += ["    LAYER M9 ;"] + rect_lines(piece for _, box in m9 for piece in subtract(box, landed))
    obstruction.append("  END")

    head = raw[: raw.index("  PIN ")]
    return head + "".join(signal_blocks) + "".join(blocks) + "\n".join(obstruction) + f"\nEND {DESIGN}\nEND LIBRARY\n"


def read_straps(path):
    straps = []
    for line in Path(path).read_text().splitlines():
        net, layer, *numbers = line.split("\t")
        straps.append((net, layer, tuple(float(number) for number in numbers)))
    return straps


def read_spacing(path):
    return {layer: float(value) for layer, value in
            (line.split("\t") for line in Path(path).read_text().splitlines())}


# VIEWS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, default=RESULTS)
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="folder with the flow/ and constraints/ that built the block (default: this checkout)")
    arguments = parser.parse_args()
    global SOURCE
    SOURCE = arguments.source.resolve()

    results = arguments.results.resolve()
    out = arguments.out.resolve()
    work = out / "work"
    odb = results / "6_final.odb"
    for name in ("6_final.odb", "6_final.gds", "6_final.v", "6_final.spef"):
        if not (results / name).exists():
            raise ViewError(f"{results / name} does not exist")
    shutil.rmtree(out, ignore_errors=True)
    work.mkdir(parents=True)
    libraries = timing_libraries(library_lists(), work / "liberty")

    shutil.copyfile(results / "6_final.gds", out / f"{DESIGN}.gds")
    shutil.copyfile(results / "6_final.v", out / f"{DESIGN}.v")
    # The platform has one set of extraction rules, so every corner gets the same parasitics.
    for corner in CORNERS:
        shutil.copyfile(results / "6_final.spef", out / f"{DESIGN}_{corner}.spef")

    # SESSIONS
    base = {"VIEWS_ODB": str(odb), "VIEWS_WORK": str(work)}
    jobs = [("flow/views_abstract.tcl", base, work / "abstract.log")]
    for mode in MODES:
        for corner in CORNERS:
            jobs.append(("flow/views_constraints.tcl",
                         {**base, "VIEWS_MODE": mode, "VIEWS_CORNER": corner,
                          "VIEWS_LIBERTY": " ".join(libraries[corner]),
                          "VIEWS_SPEF": str(out / f"{DESIGN}_{corner}.spef")},
                         work / f"{mode}_{corner}.log"))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for future in [pool.submit(openroad, *job) for job in jobs]:
            future.result()

    buses = netlist_buses(out / f"{DESIGN}.v")
    for mode in MODES:
        for corner in CORNERS:
            raw = (work / f"{mode}_{corner}.sdc").read_text()
            arrivals = read_arrivals(work / f"{mode}_{corner}.arrivals.tsv")
            text = plain_constraints(raw, arrivals, buses, mode, corner)
            (out / f"{DESIGN}_{mode}_{corner}.sdc").write_text(text)
            if mode == "func":
                model = [line for line in text.splitlines() if not line.startswith(MODEL_LEAVES_OUT + ("#",))]
                (work / f"model_{corner}.sdc").write_text("\n".join(model) + "\n")

    jobs = []
    for corner in CORNERS:
        jobs.append(("flow/views_model.tcl",
                     {**base, "VIEWS_CORNER": corner, "VIEWS_LIBERTY": " ".join(libraries[corner]),
                      "VIEWS_SPEF": str(out / f"{DESIGN}_{corner}.spef"),
                      "VIEWS_SDC": str(work / f"model_{corner}.sdc"),
                      "VIEWS_LIB": str(out / f"{DESIGN}_{corner}.lib")},
                     work / f"model_{corner}.log"))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for future in [pool.submit(openroad, *job) for job in jobs]:
            future.result()

    for corner in CORNERS:
        late = (out / f"{DESIGN}_{corner}.lib").read_text()
        spread = read_spread(work / f"model_{corner}.outputs.tsv")
        (out / f"{DESIGN}_{corner}_early.lib").write_text(early_model(late, spread, corner))

    lef = abstract((work / "abstract.lef").read_text(), read_straps(work / "straps.tsv"),
                   read_spacing(work / "spacing.tsv"))
    (out / f"{DESIGN}.lef").write_text(lef)

    for path in sorted(out.iterdir()):
        if path.is_file():
            print(f"VIEW {path.name} {path.stat().st_size} bytes")


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        print(f"VIEWS FAIL: {error}")
        sys.exit(1)
