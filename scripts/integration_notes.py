#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import SCAN_TOLERANCE_PS, TOLERANCE_PS, netlist_ports  # noqa: E402
from views import CORNERS, DESIGN, OUT, ROOT  # noqa: E402

INTERFACES = ROOT / "constraints/interfaces.tcl"

# Interfaces of the pins table, in its order, by name prefix and by whole port name
GROUPS = [
    ("Input stream (``s_axis_*``)", ("s_axis_",), ()),
    ("Output stream (``m_axis_*``)", ("m_axis_",), ()),
    ("Edit stream (``edit_*``)", ("edit_",), ()),
    ("AHB-Lite (``ahb_*``)", ("ahb_",), ()),
    ("Scan and test (``scan_*``, ``test_mode``)", ("scan_",), ("test_mode",)),
    ("``hclk``, ``hresetn``", (), ("hclk", "hresetn")),
    ("``clk_core``", (), ("clk_core",)),
    ("``rst_core_n``", (), ("rst_core_n",)),
    ("Test access port (``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``)", (), ("tck", "trst_n", "tms", "tdi", "tdo")),
]
EDGE_UM = 0.001

NUMBER = r"-?\d+(?:\.\d*)?"


class NotesError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise NotesError(f"missing file {path}")
    return path.read_text(errors="replace")


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            bullet = "   * - " if index == 0 else "     - "
            lines.append((bullet + cell).rstrip())
    return lines


# ABSTRACT
def read_abstract(path):
    size = None
    pins = {}
    name = None
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", line.strip())
            if not match:
                raise NotesError(f"{path.name} line {number}: cannot read the size: {line.strip()}")
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN" and len(words) == 2:
            name = words[1]
            pins[name] = {"use": None, "layer": None, "shapes": []}
        elif name is None:
            continue
        elif words[0] == "END" and words[1:] == [name]:
            name = None
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            pins[name]["layer"] = words[1]
        elif words[0] == "RECT":
            match = re.fullmatch(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;", line.strip())
            if not match:
                raise NotesError(f"{path.name} line {number}: cannot read the shape of {name}: {line.strip()}")
            pins[name]["shapes"].append((pins[name]["layer"], tuple(float(value) for value in match.groups())))
    if size is None:
        raise NotesError(f"{path.name} has no SIZE")
    if name is not None:
        raise NotesError(f"{path.name}: pin {name} has no END")
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal:
        raise NotesError(f"{path.name} has no signal pins")
    return size, signal


def pin_place(name, pin, size):
    if len(pin["shapes"]) != 1:
        raise NotesError(f"abstract: pin {name} has {len(pin['shapes'])} shapes, the table needs exactly one")
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    if layer is None:
        raise NotesError(f"abstract: pin {name} has a shape without a layer")
    width, height = size
    edges = [edge for edge, touching in (("west", x0 <= EDGE_UM), ("east", x1 >= width - EDGE_UM),
                                         ("south", y0 <= EDGE_UM), ("north", y1 >= height - EDGE_UM)) if touching]
    if len(edges) != 1:
        raise NotesError(f"abstract: pin {name} at ({x0}, {y0}, {x1}, {y1}) lies on no single die edge")
    edge = edges[0]
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    dimensions = tuple(sorted((round(x1 - x0, 3), round(y1 - y0, 3))))
    return edge, layer, along, dimensions


def group_of(name):
    for label, prefixes, names in GROUPS:
        if name in names or name.startswith(prefixes):
            return label
    return None


def pins_table(views, size, signal, run, source):
    width, height = size
    ports, _, _ = netlist_ports(views / f"{DESIGN}.v")
    if not ports:
        raise NotesError(f"no ports found in {DESIGN}.v")
    errors = [f"port {name} of the netlist has no pin in the abstract" for name in sorted(set(ports) - set(signal))]
    errors += [f"pin {name} of the abstract is no port of the netlist" for name in sorted(set(signal) - set(ports))]
    errors += [f"pin {name} falls in no interface of the pins table" for name in sorted(signal) if group_of(name) is None]
    if errors:
        raise NotesError("abstract: " + "; ".join(errors[:5]) + (f"; and {len(errors) - 5} more" if len(errors) > 5 else ""))

    places = {name: pin_place(name, pin, size) for name, pin in signal.items()}
    rows = []
    for label, _, _ in GROUPS:
        members = [places[name] for name in signal if group_of(name) == label]
        if not members:
            raise NotesError(f"abstract: no pin of {label}")
        sides = sorted({(edge, layer) for edge, layer, _, _ in members})
        if len(sides) != 1:
            raise NotesError(f"abstract: {label} lies on more than one edge or layer: {sides}")
        edge, layer = sides[0]
        axis = "y" if edge in ("west", "east") else "x"
        centres = sorted(along for _, _, along, _ in members)

        # Stretch and pitch
        if len(centres) == 1:
            stretch = f"{axis} {centres[0]:.3f}"
            middle = (height if axis == "y" else width) / 2
            # The lone pin nearest the middle of its edge
            nearest = min(abs(along - middle) for side, _, along, _ in places.values() if side == edge)
            if abs(centres[0] - middle) == nearest:
                stretch += ", the centre"
        elif len(centres) == 2:
            stretch = f"{axis} {centres[0]:.3f}, {centres[1]:.3f}"
        else:
            stretch = f"{axis} {centres[0]:.3f} to {centres[-1]:.3f}"
        pitch = f"{min(b - a for a, b in zip(centres, centres[1:])):.3f}" if len(centres) > 2 else ""
        rows.append([label, str(len(centres)), edge, layer, stretch, pitch])

    shapes = sorted({dimensions for _, _, _, dimensions in places.values()})
    described = " and ".join(f"{short:.3f} x {long:.3f} um" for short, long in shapes)
    lines = [f"The abstract of {run} is {width:.3f} x {height:.3f} um, and "
             + (f"each signal pin is a {described} shape" if len(shapes) == 1 else f"its signal pins are shapes of {described}")
             + " at the die edge.", ""]
    lines += list_table(f"Pins in the abstract ({source})",
                        ["Interface", "Pins", "Edge", "Layer", "Stretch (um)", "Closest pitch (um)"], rows)
    return lines


# CLOCK ARRIVALS
def reference_arrivals(path):
    text = read(path)
    clocks = re.findall(r"^create_clock .*\[get_ports \{(\w+)\}\]", text, flags=re.M)
    if not clocks:
        raise NotesError(f"{path.name} creates no clock")
    arrivals = {}
    for clock, pin, late, early in re.findall(rf"^#\s+(\w+): (\S+), ({NUMBER}) ps late, ({NUMBER}) ps early$",
                                              text, flags=re.M):
        arrivals[clock] = (float(early), float(late))
    missing = [clock for clock in clocks if clock not in arrivals]
    if missing:
        raise NotesError(f"{path.name}: no reference register arrival in the header for {', '.join(missing)}")
    return clocks, arrivals, text


def braced(text, start, what):
    opening = text.find("{", start)
    if opening < 0:
        raise NotesError(f"{what} has no body")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise NotesError(f"{what} is not closed")


def insertion_delays(path, clock):
    text = read(path)
    match = re.search(rf"\bpin\s*\(\s*\"?{re.escape(clock)}\"?\s*\)\s*\{{", text)
    if not match:
        raise NotesError(f"{path.name} has no pin {clock}")
    body = braced(text, match.start(), f"{path.name} pin {clock}")
    found = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = braced(body, timing.start(), f"{path.name} pin {clock} timing group")
        sense = re.search(r"timing_sense\s*:\s*(\w+)", group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not sense or not kind or sense.group(1) != "positive_unate":
            continue
        if kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"\s*\)", group)
        if not rise or not re.fullmatch(NUMBER, rise.group(1).strip()):
            raise NotesError(f"{path.name}: pin {clock} {kind.group(1)} has no single cell_rise value")
        found[kind.group(1)] = float(rise.group(1))
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in found:
            raise NotesError(f"{path.name}: pin {clock} has no positive_unate {kind}")
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def clocks_table(views, source):
    rows = []
    per_clock = {}
    for corner in CORNERS:
        clocks, arrivals, _ = reference_arrivals(views / f"{DESIGN}_func_{corner}.sdc")
        for clock in clocks:
            earliest, latest = insertion_delays(views / f"{DESIGN}_{corner}.lib", clock)
            early, late = arrivals[clock]
            per_clock.setdefault(clock, []).append([f"``{clock}``", corner, f"{early:.1f} to {late:.1f}",
                                                    f"{earliest:.1f} to {latest:.1f}"])
    for clock_rows in per_clock.values():
        rows += clock_rows
    return list_table(f"Clock arrival at the registers, rising edge, func mode ({source})",
                      ["Clock", "Corner", "Reference register, early to late (ps)",
                       "Earliest to latest register in the model (ps)"], rows)


# SRAM CLOCK ARRIVALS
SRAM_LINE = re.compile(rf"^SRAM clock pin (\S+)/clk: slew ({NUMBER}) ps, arrival ({NUMBER}) ps, ([+-]{NUMBER}) from the mean, "
                       rf"([+-]{NUMBER}) from its (\d+) partner registers \(mean ({NUMBER})\)$")
MEAN_LINE = re.compile(rf"^insertion delay: mean ({NUMBER}) ps, ")


def clock_tree_report(folder, corner):
    path = folder / f"{corner}.txt"
    lines = read(path).splitlines()
    if f"CLOCK TREE CHECK PASSED at {corner}" not in lines or any(line.startswith("FAIL") for line in lines):
        raise NotesError(f"{path} gives no CLOCK TREE CHECK PASSED verdict at {corner}")
    if not any(line.startswith("parasitics: extracted parasitics") for line in lines):
        raise NotesError(f"{path} is not a check of the routed block's extraction")
    means = [MEAN_LINE.match(line) for line in lines if line.startswith("insertion delay:")]
    if len(means) != 1 or not means[0]:
        raise NotesError(f"{path}: no single line of the registers' mean insertion delay")
    srams = {}
    for line in lines:
        if line.startswith("SRAM clock pin "):
            match = SRAM_LINE.match(line)
            if not match:
                raise NotesError(f"{path}: unparsed line: {line}")
            name, slew, arrival, offset, partner_offset, partners, _ = match.groups()
            srams[name] = (float(slew), float(arrival), float(offset), float(partner_offset), int(partners))
    if len(srams) != 11:
        raise NotesError(f"{path}: {len(srams)} SRAM clock pins, expected 11")
    return float(means[0].group(1)), srams


def sram_clocks_table(folder, source):
    reports = {corner: clock_tree_report(folder, corner) for corner in CORNERS}
    first = next(iter(CORNERS))
    names = sorted(reports[first][1])
    for corner, (_, srams) in reports.items():
        if sorted(srams) != names:
            raise NotesError(f"the clock-tree reports name different SRAMs at {first} and {corner}")
    header = ["Clock pin"] + [f"{corner}: arrival, from the mean, from partners (ps)" for corner in CORNERS] + \
        ["Slew at TT (ps)"]
    rows = [["Registers of ``clk_core``, mean"] + [f"{reports[corner][0]:.1f}" for corner in CORNERS] + ["(limit 60)"]]
    for name in names:
        row = [f"``{name}/clk``"]
        for corner in CORNERS:
            slew, arrival, offset, partner_offset, partners = reports[corner][1][name]
            row.append(f"{arrival:.1f}, {offset:+.1f}, {partner_offset:+.1f}")
        row.append(f"{reports['TT'][1][name][0]:.1f}")
        rows.append(row)
    return list_table(f"SRAM clock arrival beside the registers', rising edge, func mode, midway between early and "
                      f"late ({source})", header, rows)


# SPARE MAP
def spares_table(path, plan_path, source):
    try:
        figures = json.loads(read(path))
        plan = json.loads(read(plan_path))
        groups = figures["groups"]
        passed = figures["passed"]
    except (ValueError, KeyError, TypeError) as error:
        raise NotesError(f"{path} could not be read ({error})")
    if not passed:
        raise NotesError(f"{path} is from a spare check that failed")
    if not groups:
        raise NotesError(f"{path} lists no spare group")
    content = [[f"``{entry['master']}``", entry["kind"], str(entry["count"])] for entry in plan["group"]]
    content.append([f"``{plan['tie']}``", "tielo", "1"])
    lines = list_table("Content of every spare group", ["Cell", "Kind in the name", "Count"], content)
    lines.append("")
    used = {}
    for name in figures.get("used", []):
        group = name.split("_")[1]
        used[group] = used.get(group, 0) + 1
    rows = []
    for group in groups:
        x0, y0, x1, y1 = group["box"]
        rows.append([f"``{group['group']}``", f"{group['x']:.1f}, {group['y']:.1f}",
                     f"{x0:.1f}, {y0:.1f} to {x1:.1f}, {y1:.1f}", str(group["cells"]),
                     str(used.get(group["group"], 0))])
    title = (f"Spare groups, placed, with the centre that the reach counts from ({source}, "
             f"{figures['cells']} cells, every register within {figures['worst_um']:.1f} um of a group centre")
    if used:
        title += (f"; {sum(used.values())} cells in use by the ERROR_COUNT change, every register within "
                  f"{figures['worst_free_um']:.1f} um of a group with no cell in use")
    lines += list_table(title + ")", ["Group", "Centre (um)", "Cells' box (um)", "Cells", "In use"], rows)
    return lines


# INPUT STREAM EXAMPLE
def stream_budget(interfaces):
    text = read(interfaces)
    ports = re.search(r"^set stream_in \[get_ports \{([^}]*)\}\]", text, flags=re.M)
    if not ports or "s_axis_tdata[*]" not in ports.group(1).split():
        raise NotesError(f"{interfaces.name}: no stream_in port list with s_axis_tdata")
    budgets = {}
    for bound in ("max", "min"):
        match = re.search(rf"^set_input_delay \{{\*\}}\$core -{bound} ({NUMBER}) \$stream_in$", text, flags=re.M)
        if not match:
            raise NotesError(f"{interfaces.name}: no -{bound} input delay for stream_in")
        budgets[bound] = float(match.group(1))
    return budgets


def stream_sentence(views, interfaces, run):
    budgets = stream_budget(interfaces)
    path = views / f"{DESIGN}_func_SS.sdc"
    _, arrivals, text = reference_arrivals(path)
    if "clk_core" not in arrivals:
        raise NotesError(f"{path.name}: no reference register for clk_core")
    early, late = arrivals["clk_core"]
    delays = {}
    for value, bound, ports in re.findall(rf"^set_input_delay ({NUMBER}) -clock \[get_clocks \{{clk_core\}}\] "
                                          r"-(max|min) -add_delay \[get_ports \{([^}]*)\}\]", text, flags=re.M):
        if "s_axis_tdata[*]" in ports.split():
            delays[bound] = float(value)
    for bound, arrival in (("max", late), ("min", early)):
        if bound not in delays:
            raise NotesError(f"{path.name}: no -{bound} input delay for s_axis_tdata")
        if abs(delays[bound] - budgets[bound] - arrival) > 0.002:
            raise NotesError(f"{path.name}: the -{bound} input delay of s_axis_tdata is {delays[bound]:.3f} ps, not the "
                             f"budget of {budgets[bound]:g} ps plus the reference arrival of {arrival:.3f} ps")

    earliest = "the reference register's early arrival" if budgets["min"] == 0 else \
        f"{budgets['min']:g} ps plus the reference register's early arrival of {early:.1f} ps"
    return [f"As numbers at SS in {run}, an input-stream bit must arrive no later than {delays['max']:.1f} ps "
            f"after the ``clk_core`` edge at the pin ({budgets['max']:g} ps plus the reference register's late arrival "
            f"of {late:.1f} ps) and no earlier than {delays['min']:.1f} ps after it ({earliest})."]


# MODEL AGAINST THE BLOCK
def model_table(report, source):
    lines = read(report).splitlines()
    if "VIEWS CHECK PASS" not in lines or any(line.startswith(("FAIL", "VIEWS CHECK FAIL")) for line in lines):
        raise NotesError(f"{report} gives no VIEWS CHECK PASS verdict")
    rows = []
    for corner in CORNERS:
        summary = [line for line in lines if line.startswith(f"model {corner}: ") and "largest differences" in line]
        if len(summary) != 1:
            raise NotesError(f"{report}: {len(summary)} lines of largest differences for {corner}, expected one")
        worst = dict((kind, (value, port, check)) for kind, value, port, check in
                     re.findall(rf"\b(functional|scan) ([+-]\d+\.\d) ps \((\S+) (setup|hold)\)", summary[0]))
        missing = [kind for kind in ("functional", "scan") if kind not in worst]
        if missing:
            raise NotesError(f"{report}: no {' or '.join(missing)} difference in: {summary[0]}")
        rows.append([corner] + [f"{worst[kind][0]} ps, ``{worst[kind][1]}`` {worst[kind][2]}"
                                for kind in ("functional", "scan")])
    return list_table(f"Model against the block, largest difference in port slack ({source})",
                      ["Corner", f"Functional ports (limit {TOLERANCE_PS:g} ps)",
                       f"Scan ports (limit {SCAN_TOLERANCE_PS:g} ps)"], rows)


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' tables from a build's views.")
    parser.add_argument("--views", type=Path, default=OUT)
    parser.add_argument("--run", required=True, help="name of the run that built the block")
    parser.add_argument("--commit", required=True, help="commit that the block was built from")
    parser.add_argument("--check-report", type=Path, help="report of make check-views, VIEWS/check/report.txt unless given")
    parser.add_argument("--clock-tree", type=Path, default=ROOT / "build/clock_tree",
                        help="folder of make clock-tree's reports, one a corner")
    parser.add_argument("--spares", type=Path, default=ROOT / "build/spares/groups.json",
                        help="group table of make spare-check")
    parser.add_argument("--spare-plan", type=Path, default=ROOT / "flow/spares.json",
                        help="spare plan that the block was built with")
    parser.add_argument("--interfaces", type=Path, default=INTERFACES,
                        help="port budgets that the block's constraints source")
    parser.add_argument("--label", help="name of the block beside its run in every title, for a second build "
                        "such as a speed grade")
    parser.add_argument("--out", type=Path, default=ROOT / "doc/generated")
    arguments = parser.parse_args()
    views = arguments.views
    report = arguments.check_report or views / "check/report.txt"

    if not re.fullmatch(r"[\w.-]+", arguments.run):
        raise NotesError(f"the run name {arguments.run!r} is not one word")
    result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{arguments.commit}^{{commit}}"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode or not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        raise NotesError(f"{arguments.commit} is no commit of this repository")
    commit = arguments.commit[:7]

    # Run names in titles and sentences
    block = f"{arguments.label}, " if arguments.label else ""
    source = f"{block}run {arguments.run}, commit {commit}"
    origin = f"{block}run {arguments.run}, commit {arguments.commit}"
    run = f"run ``{arguments.run}``" + (f" ({arguments.label})" if arguments.label else "")

    size, signal = read_abstract(views / f"{DESIGN}.lef")
    tables = {
        "integration_pins.rst": pins_table(views, size, signal, run, source),
        "integration_clocks.rst": clocks_table(views, source),
        "integration_sram_clocks.rst": sram_clocks_table(arguments.clock_tree, source),
        "integration_input_stream.rst": stream_sentence(views, arguments.interfaces, run),
        "integration_model.rst": model_table(report, source),
        "integration_spares.rst": spares_table(arguments.spares, arguments.spare_plan, source),
    }

    # Nothing is written unless every table was made
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, lines in tables.items():
        comment = f".. Generated by scripts/integration_notes.py from {origin}. Do not edit by hand."
        (arguments.out / name).write_text("\n".join([comment, ""] + lines) + "\n")
        print(f"notes: wrote {arguments.out / name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NotesError, OSError) as error:
        sys.exit(f"error: {error}")
