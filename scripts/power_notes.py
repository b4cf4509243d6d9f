#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import views  # noqa: E402
from ir_map import CONFIG, LIMITS, MARGIN, PAD, MapError, drop_map, picture_source, source_text  # noqa: E402
from peak_power import PeakError, peak_run  # noqa: E402
from views import ViewError, bump_plan  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
NOTE = ROOT / "doc"

TABLES = ("parts", "workloads", "spares", "bumps", "straps", "tracks", "drop")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
PARTS = {"traffic": "back-to-back traffic", "bist": "BIST on all {macros} macros"}
SUM_MW = 0.01                          # power groups against their total, as rounded in a log
SAME_DROP_PCT = 0.01                   # voltage file against the sign-off report's drop
STRAP = re.compile(r"(VDD|VSS)\t(M\d)\t(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


class NoteError(Exception):
    pass


# RESTRUCTUREDTEXT
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            bullet = "   * - " if index == 0 else "     - "
            lines.append((bullet + cell).rstrip())
    return lines


def number(value, signed=False):
    text = f"{round(value, 3):+g}" if signed else f"{round(value, 3):g}"
    return "0" if text in ("+0", "-0") else text


def window(pair):
    return f"{pair[0]:,.1f} to {pair[1]:,.1f}"


# BUILD AND COMMIT
# Every source that the sign-off run records must be the commit's own, so a table never names a
# commit that did not build the block.
def check_commit(commit, parts):
    checked = 0
    for part in parts:
        inputs = json.loads((part["run"] / "report.json").read_text()).get("inputs", {})
        for path, digest in inputs.items():
            if path.startswith("build/"):
                continue
            shown = subprocess.run(["git", "-C", str(ROOT), "cat-file", "blob", f"{commit}:{path}"],
                                   capture_output=True)
            if shown.returncode != 0:
                raise NoteError(f"{path}, an input of {part['run']}, is not in commit {commit}")
            if hashlib.sha256(shown.stdout).hexdigest() != digest:
                raise NoteError(f"{path} of commit {commit} is not the file that {part['run']} was run on")
            checked += 1
    if checked == 0:
        raise NoteError("the sign-off runs record no sources to hold against the commit")
    return checked


# PARTS OF THE PEAK RUN
def split_power(figures):
    logic = figures["sequential_power_mw"] + figures["combinational_power_mw"]
    parts = logic + figures["clock_power_mw"] + figures["macro_power_mw"] + figures["pad_power_mw"]
    if abs(parts - figures["power_mw"]) > SUM_MW:
        raise NoteError(f"the power groups add to {parts:.3f} mW, the total is {figures['power_mw']:.3f} mW")
    return logic, figures["clock_power_mw"], figures["macro_power_mw"], figures["power_mw"]


def parts_table(parts, macros, title):
    rows = []
    for part in parts:
        if part["name"] not in PARTS:
            raise NoteError(f"{part['run']} holds a part named {part['name']}, which the note does not describe")
        missing = {"VDD", "VSS"} - set(part["drops"])
        if missing:
            raise NoteError(f"{part['run']} gives no drop for {', '.join(sorted(missing))}")
        power = split_power(part["figures"])
        rows.append([PARTS[part["name"]].format(macros=macros), window(part["window"])]
                    + [f"{value:.2f}" for value in power]
                    + [f"{part['drops'][net]:.2f}%" for net in ("VDD", "VSS")])
    header = ["Part", "Window (ns)", "Logic cells", "Clock tree", "Macros", "Total", "VDD drop", "VSS drop"]
    return list_table(f"Power of each part of the peak run (mW, TT, estimate, {title})", header, rows)


# WORKLOADS
# The macros' Liberty leakage is read from the sign-off power report of each macro instance.
def macro_leakage(run):
    path = run / "power/instances.tsv"
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "leakage_w" not in header:
            raise NoteError(f"{path} is not a power report of instances")
        column = header.index("leakage_w")
        count = 0
        total = 0.0
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise NoteError(f"{path}: unreadable line {line.strip()!r}")
            if fields[1].startswith("fakeram"):
                count += 1
                total += float(fields[column]) * 1e3
    if count == 0:
        raise NoteError(f"{path} lists no macro")
    return count, total


def read_idle_figures(path, database):
    figures = json.loads(path.read_text())
    if figures["force_clock_on"]:
        raise NoteError(f"{path} is from a run with the root clock gate forced open")
    if figures["parasitics"] is None:
        raise NoteError(f"{path} is from a run without parasitics")
    if figures.get("database_sha256") is None:
        raise NoteError(f"{path} names no database")
    if figures["database_sha256"] != database:
        raise NoteError(f"{path} was measured on another database than the sign-off power runs")
    return figures["tests"]


def accessed_power(test, entry, leakage):
    if entry is None:
        raise NoteError(f"the idle-ratio figures hold no {test} run")
    logic = entry["sequential_mw"] + entry["combinational_mw"]
    if abs(logic + entry["clock_mw"] - entry["cells_mw"]) > SUM_MW:
        raise NoteError(f"{test}: the power groups add to {logic + entry['clock_mw']:.3f} mW, "
                        f"the cells to {entry['cells_mw']:.3f} mW")
    macros = entry["macro_stated_mw"] + leakage
    return logic, entry["clock_mw"], macros, logic + entry["clock_mw"] + macros


# The idle-ratio model (Verilator) prints the bench's marks 5 to 6 ns before the sign-off
# simulation does, so the two windows of one part match in length and start close together.
WINDOW_OFFSET_NS = 10.0
WINDOW_LENGTH_NS = 1.0
# At the speed grade 1100's 0.909 ns the core clock keeps no whole ratio to hclk (2.5 ns) and tck
# (40 ns), and the two simulators place the peak run's marks apart: on run g3 its traffic part was
# 2,896.5 ns long in sign-off's run and 2,864.8 ns in the idle-ratio model, 1.1% apart, starting
# 5.4 ns apart. The grade's notes give the bounds with --window-tolerance; every table names its window.


def workloads_table(largest, tests, leakage, title):
    peak = tests.get("peak")
    if peak is not None:
        start, end = peak["window_ns"]
        expected_start, expected_end = largest["window"]
        if abs(start - expected_start) > WINDOW_OFFSET_NS or \
                abs((end - start) - (expected_end - expected_start)) > WINDOW_LENGTH_NS:
            raise NoteError(f"the idle-ratio peak window {window(peak['window_ns'])} ns is not the sign-off "
                            f"window of the {largest['name']} part, {window(largest['window'])} ns")
    rows = [["peak, for the grid", f"sign-off power check, {largest['name']} part of ``+test=peak``, "
             f"{window(largest['window'])} ns", *split_power(largest["figures"])]]
    runs = [("peak, by accesses", "peak", "{name} part of ``+test=peak``"),
            ("sustained", "sustained", "``+test=sustained`` between its steady marks"),
            ("idle", "idle", "``+test=idle``")]
    for workload, test, text in runs:
        entry = tests.get(test)
        power = accessed_power(test, entry, leakage)
        rows.append([workload, f"idle-ratio check, {text.format(name=largest['name'])}, "
                     f"{window(entry['window_ns'])} ns", *power])
    rows = [row[:2] + [f"{value:.2f}" for value in row[2:]] for row in rows]
    header = ["Workload", "Run", "Logic cells", "Clock tree", "Macros", "Total"]
    return list_table(f"Power at the workloads of the bench (mW, TT, estimate, {title})", header, rows)


# BUMPS
def bumps_tables(result, pitch, first, title):
    rows = []
    rails = []
    for net, found in result["nets"].items():
        for (i, j), amps in sorted(found.items(), key=lambda item: (item[0][1], item[0][0])):
            rows.append([f"{i}, {j}", f"{number(first + pitch * i)}, {number(first + pitch * j)}", net,
                         f"{amps * 1e3:.1f}", f"{amps * MARGIN * 1e3:.1f}"])
        (i, j), largest = max(found.items(), key=lambda item: item[1])
        total = sum(found.values())
        rails.append([net, str(len(found)), f"{total * 1e3:.1f}", f"{total * MARGIN * 1e3:.1f}",
                      f"{i}, {j}", f"{largest * 1e3:.1f}", f"{largest * MARGIN * 1e3:.1f}"])
    header = ["Bump (i, j)", "Centre (um)", "Net", "Peak", "1.25 x peak"]
    lines = list_table(f"Bumps and their current (mA, estimate, {title})", header, rows)
    header = ["Rail", "Bumps", "Peak", "1.25 x peak", "Largest bump (i, j)", "Its peak", "Its 1.25 x peak"]
    return lines + [""] + list_table(f"Current of each rail (mA, estimate, {title})", header, rails)


# STRAPS
def read_straps(path):
    straps = []
    for index, line in enumerate(path.read_text().splitlines(), 1):
        match = STRAP.fullmatch(line)
        if not match:
            raise NoteError(f"{path} line {index}: unreadable strap {line!r}")
        net, layer, *box = match.groups()
        straps.append((net, layer, tuple(float(value) for value in box)))
    if not straps:
        raise NoteError(f"{path} holds no straps")
    return straps


def strap_lines(straps, layer):
    lines = set()
    directions = set()
    for net, name, (x0, y0, x1, y1) in straps:
        if name != layer:
            continue
        upright = y1 - y0 > x1 - x0
        directions.add(upright)
        centre, width = ((x0 + x1) / 2, x1 - x0) if upright else ((y0 + y1) / 2, y1 - y0)
        lines.add((round(centre, 3), net, round(width, 3)))
    if not lines:
        raise NoteError(f"no {layer} straps")
    if len(directions) != 1:
        raise NoteError(f"the {layer} straps do not all run one way")
    return sorted(lines)


def repeat(centres):
    steps = sorted({round(high - low, 3) for low, high in zip(centres, centres[1:])})
    return " and ".join(number(step) for step in steps) if steps else "none, one strap"


# Straps within half a pad of a bump centre lie under the bump group. The others are paired, a strap
# with its neighbour of the other net when they stand closer than half a pad.
def strap_plan(lines, pitch, first):
    under = {}
    between = []
    for centre, net, width in lines:
        offset = centre - (first + pitch * round((centre - first) / pitch))
        if abs(offset) < PAD / 2:
            under.setdefault((round(offset, 3), net, width), []).append(centre)
        else:
            between.append((centre, net, width))

    pairs = {}
    alone = {}
    index = 0
    while index < len(between):
        low = between[index]
        high = between[index + 1] if index + 1 < len(between) else None
        if high and high[1] != low[1] and high[0] - low[0] < PAD / 2:
            middle = (low[0] + high[0]) / 2
            key = (round((middle - first) % pitch, 3), low[1], round((high[0] - low[0]) / 2, 3), low[2], high[2])
            pairs.setdefault(key, []).append(middle)
            index += 2
        else:
            alone.setdefault((round((low[0] - first) % pitch, 3), low[1], low[2]), []).append(low[0])
            index += 1
    return under, pairs, alone


def straps_tables(straps, pitch, first, title):
    under_rows = []
    pair_rows = []
    count_rows = []
    for layer in ("M9", "M8"):
        under, pairs, alone = strap_plan(strap_lines(straps, layer), pitch, first)
        for (offset, net, width), centres in sorted(under.items()):
            under_rows.append([layer, number(offset, signed=True), net, number(width), repeat(centres)])
        for (past, lower, half, low_width, high_width), middles in sorted(pairs.items()):
            offsets = {lower: -half, "VSS" if lower == "VDD" else "VDD": half}
            widths = number(low_width) if low_width == high_width else f"{number(low_width)} and {number(high_width)}"
            pair_rows.append([layer, number(past), number(offsets["VDD"], signed=True),
                              number(offsets["VSS"], signed=True), widths, repeat(middles), str(len(middles))])
        for (past, net, width), centres in sorted(alone.items()):
            pair_rows.append([layer, number(past), "0" if net == "VDD" else "none", "0" if net == "VSS" else "none",
                              number(width), repeat(centres), f"{len(centres)}, {net} alone"])
        in_pairs = 2 * sum(len(middles) for middles in pairs.values())
        lone = sum(len(centres) for centres in alone.values())
        below = sum(len(centres) for centres in under.values())
        count_rows.append([layer, str(below), str(in_pairs + lone), str(below + in_pairs + lone)])

    lines = list_table(f"M9 straps of one bump column, and M8 straps of one bump row ({title})",
                       ["Layer", "Offset from the bump centre (um)", "Net", "Width (um)", "Repeat (um)"],
                       under_rows)
    lines += [""] + list_table(f"Strap pairs between the bump groups ({title})",
                               ["Layer", "Pair centre past a bump centre (um)", "VDD offset (um)",
                                "VSS offset (um)", "Width (um)", "Repeat (um)", "Pairs"], pair_rows)
    lines += [""] + list_table(f"Straps on M9 and M8 ({title})",
                               ["Layer", "Under the bump groups", "Between them", "All"], count_rows)
    return lines


# TRACKS
def tracks_table(path, title):
    figures = json.loads(path.read_text())
    layers = {layer["layer"]: layer for layer in figures["layers"]}
    missing = [name for name in LAYERS if name not in layers]
    if missing:
        raise NoteError(f"{path} gives no figures for {', '.join(missing)}")
    rows = []
    for name in LAYERS:
        layer = layers[name]
        share = float(layer["share"])
        if not 0.0 <= share <= 1.0:
            raise NoteError(f"{path}: {name} takes {share} of its tracks")
        lines = layer["lines"]
        widths = " and ".join(number(line["width_um"]) for line in lines) or "none"
        pitches = " and ".join("see the strap tables" if line["pitch_um"] is None else number(line["pitch_um"])
                               for line in lines)
        rows.append([name, layer["direction"], widths, pitches, f"{share:.1%}"])
    header = ["Layer", "Direction", "Supply wire width (um)", "Pitch of a net (um)", "Tracks taken"]
    return list_table(f"Supply wires on each layer and the share of its tracks that they take ({title})",
                      header, rows)


# DROP
def drop_lines(result, largest, picture, run, commit, title, target):
    rows = []
    limit = result["limit"] * MARGIN
    for net, worst in result["worst"].items():
        drop = result["drops"][net](worst[3])
        reported = largest["drops"].get(net)
        if reported is None or abs(reported - drop) > SAME_DROP_PCT:
            raise NoteError(f"{net} drop {drop:.2f}% in the voltage file, {reported}% in the sign-off report")
        rows.append([net, f"{drop:.2f}% ({drop * result['volts'] * 10:.1f} mV)", f"{drop * MARGIN:.2f}%",
                     f"{number(limit)}%", f"``{worst[0]}`` at ({worst[1]:.1f}, {worst[2]:.1f}) um"])
    lines = list_table(f"Static drop at peak and at 1.25 times peak (estimate, {title})",
                       ["Rail", "At peak", "At 1.25 x peak", "Limit at 1.25 x peak", "Worst place"], rows)

    source = picture_source(picture)
    if source != source_text(run, commit, largest["database"]):
        raise NoteError(f"{picture} was drawn from {source or 'an unnamed run'}, not from {title} "
                        f"and its database: run make {target}")
    lines += ["", f".. figure:: {os.path.relpath(picture, NOTE)}", "",
              f"   Drop of VDD and rise of VSS on the {largest['name']} part of the peak run, {title}. White squares "
              "are the pads of the rail's own bumps and grey ones those of the other rail. A coloured square marks "
              f"each macro's supply point. The picture is drawn by ``make {target}`` from the same IR check's output."]
    return lines


# SPARES
def spares_table(folder, title):
    rows = []
    for corner in ("SS", "TT"):
        path = folder / f"leakage_{corner}.json"
        try:
            figures = json.loads(path.read_text())
            spare, block, cells = figures["spare_leakage_uw"], figures["block_leakage_uw"], figures["spare_cells"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise NoteError(f"{path} could not be read ({error}): run make spare-check")
        if figures["corner"] != corner or cells <= 0 or block <= 0:
            raise NoteError(f"{path} is not a spare leakage report at {corner}")
        rows.append([corner, str(cells), f"{spare:.3f}", f"{block:.1f}", f"{100 * spare / block:.2f}%"])
    header = ["Corner", "Spare cells", "Spare leakage (uW)", "Standard-cell leakage of the block (uW)", "Share"]
    return list_table(f"Leakage of the unused spare cells, Liberty at each corner, no workload ({title})", header, rows)


# MAIN
def main():
    global WINDOW_OFFSET_NS, WINDOW_LENGTH_NS
    parser = argparse.ArgumentParser(description="Tables of the power note from one build.")
    parser.add_argument("--run", required=True, help="name of the build run")
    parser.add_argument("--commit", required=True, help="commit that built the block")
    parser.add_argument("--out", type=Path, default=NOTE / "generated")
    parser.add_argument("--power", type=Path, nargs="+",
                        default=[BUILD / "signoff/power-traffic", BUILD / "signoff/power-bist"],
                        help="sign-off power folders, one for each part of the peak run")
    parser.add_argument("--idle-figures", type=Path, default=BUILD / "idle_ratio/figures.json")
    parser.add_argument("--straps", type=Path, default=BUILD / "views/work/straps.tsv")
    parser.add_argument("--tracks", type=Path, default=BUILD / "grid_tracks.json")
    parser.add_argument("--picture", type=Path, default=ROOT / "runs/ir-drop.png")
    parser.add_argument("--spares", type=Path, default=BUILD / "spares", help="leakage reports of make spare-check")
    parser.add_argument("--config", type=Path, default=CONFIG,
                        help="sign-off configuration with the bumps' feed points")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="limits with the drop limit")
    parser.add_argument("--source", type=Path, default=views.SOURCE,
                        help="folder whose flow/pdn.tcl built the block, for the bump plan")
    parser.add_argument("--map-target", default="ir-map", help="make target that draws the drop map")
    parser.add_argument("--window-tolerance", nargs=2, type=float, metavar=("START_NS", "LENGTH_NS"),
                        default=(WINDOW_OFFSET_NS, WINDOW_LENGTH_NS),
                        help="how far the idle-ratio peak window may start and last from sign-off's traffic part")
    parser.add_argument("--label", help="name of the block beside its run in every title, for a second build "
                        "such as a speed grade")
    parser.add_argument("--tables", nargs="+", choices=TABLES, default=list(TABLES))
    arguments = parser.parse_args()
    WINDOW_OFFSET_NS, WINDOW_LENGTH_NS = arguments.window_tolerance

    try:
        if not re.fullmatch(r"[\w.-]+", arguments.run):
            raise NoteError(f"run name {arguments.run!r} is not a plain word")
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            raise NoteError(f"commit {arguments.commit!r} is not a hash")
        if len(arguments.power) < 2:
            raise NoteError("the peak is the larger of two parts: give a power folder for each")
        title = f"run {arguments.run}, commit {arguments.commit}"
        if arguments.label:
            title = f"{arguments.label}, {title}"
        views.SOURCE = arguments.source.resolve()

        parts, largest = peak_run(arguments.power)
        checked = check_commit(arguments.commit, parts)
        print(f"commit {arguments.commit}: {checked} sources of the sign-off runs match")
        pitch, first = bump_plan()
        macros, leakage = macro_leakage(largest["run"])
        result = drop_map(arguments.power, arguments.config, arguments.limits) \
            if {"bumps", "drop"} & set(arguments.tables) else None

        tables = {}
        for name in arguments.tables:
            if name == "parts":
                lines = parts_table(parts, macros, title)
            elif name == "workloads":
                tests = read_idle_figures(arguments.idle_figures, largest["database"])
                lines = workloads_table(largest, tests, leakage, title)
            elif name == "spares":
                lines = spares_table(arguments.spares, title)
            elif name == "bumps":
                lines = bumps_tables(result, pitch, first, title)
            elif name == "straps":
                lines = straps_tables(read_straps(arguments.straps), pitch, first, title)
            elif name == "tracks":
                lines = tracks_table(arguments.tracks, title)
            else:
                lines = drop_lines(result, largest, arguments.picture, arguments.run, arguments.commit, title,
                                   arguments.map_target)
            header = f".. Generated by scripts/power_notes.py from {title}. Do not edit by hand."
            tables[f"power_{name}.rst"] = "\n".join([header, ""] + lines) + "\n"
    except (NoteError, MapError, PeakError, ViewError, OSError, ValueError, TypeError,
            tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        return 1
    except KeyError as error:
        print(f"error: missing figure {error}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in tables.items():
        (arguments.out / name).write_text(text)
        print(f"wrote {arguments.out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
