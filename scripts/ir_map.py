#!/usr/bin/env python3
import argparse
import csv
import json
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

from peak_power import PeakError, measured, peak_run

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff/jihlava_psr.toml"
LIMITS = ROOT / "signoff/jihlava_psr.limits.toml"

BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
PAD = 16.0
SOURCE_HALF = 0.8                      # feed points are 1.6 um squares on the M9 straps
MARGIN = 1.25                          # the specification's limit holds at 1.25 times peak
SCALE = 3                              # pixels per um
BIN = 1.0                              # um of die in one map cell
FONT = "DejaVu-Sans"


class MapError(Exception):
    pass


# INPUTS
def read_run(run):
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise MapError(f"no report in {run} ({error})")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise MapError(f"{run} has no power figure: run the power and ir checks first")
    power = report["checks"].get("power", {})
    total = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "")
    return figures, total


def supply_volts(log):
    match = re.search(r"^Supply voltage\s*:\s*([\d.e+-]+) V", log.read_text(), flags=re.M)
    if not match:
        raise MapError(f"no supply voltage in {log}")
    return float(match.group(1))


def read_points(path):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[:2] != ["Instance", "Terminal"]:
            raise MapError(f"{path} is not a voltage file")
        for instance, _, _, x, y, volts in rows:
            points.append((instance, float(x), float(y), float(volts)))
    if not points:
        raise MapError(f"{path} holds no points")
    return points


# CURRENT PER BUMP
# A feed point's current is what leaves its square on M9, sideways along the strap or down a via.
def bump_of(x, y):
    return round((x - BUMP_FIRST) / BUMP_PITCH), round((y - BUMP_FIRST) / BUMP_PITCH)


def bump_currents(path, sources):
    def feed(layer, x, y):
        if layer != "M9":
            return None
        for index, (sx, sy) in enumerate(sources):
            if abs(x - sx) <= SOURCE_HALF + 1e-3 and abs(y - sy) <= SOURCE_HALF + 1e-3:
                return index
        return None

    current = [0.0] * len(sources)
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, amps in rows:
            if layer0 != "M9" and layer1 != "M9":
                continue
            first = feed(layer0, float(x0), float(y0))
            second = feed(layer1, float(x1), float(y1))
            if first == second:
                continue
            for index in (first, second):
                if index is not None:
                    current[index] += float(amps)
    bumps = {}
    for (x, y), amps in zip(sources, current):
        bumps[bump_of(x, y)] = bumps.get(bump_of(x, y), 0.0) + amps
    return bumps


# PICTURE
# A blue, green, yellow, red ramp from no drop to the top of the scale.
RAMP = [(0.0, (40, 60, 160)), (0.35, (40, 170, 90)), (0.7, (240, 210, 50)), (1.0, (200, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (left, low), (right, high) in zip(RAMP, RAMP[1:]):
        if fraction <= right:
            share = (fraction - left) / (right - left)
            return tuple(round(a + (b - a) * share) for a, b in zip(low, high))
    return RAMP[-1][1]


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# SOURCE OF THE PICTURE
# convert strips text chunks, so the run, commit and database go in afterwards, ahead of IEND, where the
# power note's generator reads them back.
SOURCE_KEY = b"Source"


def picture_source(path):
    data = path.read_bytes()
    position = 8
    while position + 8 <= len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"tEXt" and body.startswith(SOURCE_KEY + b"\x00"):
            return body[len(SOURCE_KEY) + 1:].decode()
        position += 12 + length
    return None


def source_text(run, commit, database):
    return f"run {run}, commit {commit}, database {database}"


def panel(points, drop, die, top, bumps, net):
    width = round(die[0] * SCALE)
    height = round(die[1] * SCALE)
    worst = {}
    macros = []
    for instance, x, y, volts in points:
        value = drop(volts)
        if instance.endswith("u_ram"):
            macros.append((x, y, value))
            continue
        key = (int(x / BIN), int((die[1] - y) / BIN))
        worst[key] = max(worst.get(key, 0.0), value)
    pixels = [(215, 215, 215)] * (width * height)
    step = round(BIN * SCALE)
    for (column, row), value in worst.items():
        shade = colour(value / top)
        for y in range(row * step, min((row + 1) * step, height)):
            for x in range(column * step, min((column + 1) * step, width)):
                pixels[y * width + x] = shade

    def box(cx, cy, half, fill=None, edge=None):
        left, right = round((cx - half) * SCALE), round((cx + half) * SCALE)
        upper, lower = round((die[1] - cy - half) * SCALE), round((die[1] - cy + half) * SCALE)
        for row in range(max(upper, 0), min(lower + 1, height)):
            for column in range(max(left, 0), min(right + 1, width)):
                border = row in (upper, upper + 1, lower, lower - 1) or column in (left, left + 1, right, right - 1)
                if border and edge:
                    pixels[row * width + column] = edge
                elif fill and not border:
                    pixels[row * width + column] = fill

    for (i, j), kind in bumps.items():
        x, y = BUMP_FIRST + BUMP_PITCH * i, BUMP_FIRST + BUMP_PITCH * j
        box(x, y, PAD / 2, edge=(255, 255, 255) if kind == net else (90, 90, 90))
    for x, y, value in macros:
        box(x, y, 2.0, fill=colour(value / top), edge=(0, 0, 0))
    return width, height, pixels


def picture(out, panels, top, limit, caption, source):
    gap = 20
    side = 24
    bar = 20
    width = sum(item[0] for item in panels) + gap * (len(panels) - 1) + 2 * side
    height = max(item[1] for item in panels) + 24
    total = height + gap + bar + 32 + 16 * len(caption)
    pixels = [(255, 255, 255)] * (width * total)
    left = side
    for panel_width, panel_height, content in panels:
        for row in range(panel_height):
            start = (row + 24) * width + left
            pixels[start:start + panel_width] = content[row * panel_width:(row + 1) * panel_width]
        left += panel_width + gap
    span = width - 2 * side
    for row in range(height + gap, height + gap + bar):
        for column in range(span):
            pixels[row * width + side + column] = colour(column / (span - 1))
    limit_column = side + round(limit / top * (span - 1))
    for row in range(height + gap - 6, height + gap + bar):
        for column in (limit_column - 1, limit_column, limit_column + 1):
            pixels[row * width + column] = (0, 0, 0)
    raw = out.with_suffix(".raw.png")
    write_png(raw, width, total, pixels)

    # LABELS
    labels = []
    left = side
    for name, (panel_width, _, _) in zip(("VDD drop", "VSS rise"), panels):
        labels += ["-annotate", f"+{left}+4", name]
        left += panel_width + gap
    for tick in range(int(top / 0.5) + 1):
        labels += ["-annotate", f"+{side + round(tick * 0.5 / top * (span - 1)) - 14}+{height + gap + bar + 2}",
                   f"{tick * 0.5:.1f}%"]
    # The limit's label goes left of its mark when the mark stands near the right end of the scale.
    limit_label = limit_column + 6 if limit_column + 140 < width else limit_column - 130
    labels += ["-annotate", f"+{limit_label}+{height + gap - 18}", f"limit at peak {limit:.1f}%"]
    for index, line in enumerate(caption):
        labels += ["-annotate", f"+{side}+{total - 20 - 16 * (len(caption) - 1 - index)}", line]
    command = ["convert", str(raw), "-gravity", "NorthWest", "-font", FONT, "-pointsize", "13", "-fill", "black",
               *labels, "-colors", "96", "-strip", "-define", "png:exclude-chunks=date,time", f"PNG8:{out}"]
    try:
        subprocess.run(command, check=True, capture_output=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise MapError(f"convert did not label the picture ({error})")
    finally:
        raw.unlink(missing_ok=True)
    data = out.read_bytes()
    end = data.rindex(b"IEND") - 4
    out.write_bytes(data[:end] + chunk(b"tEXt", SOURCE_KEY + b"\x00" + source.encode()) + data[end:])


# DROP AND CURRENT OF THE PEAK PART
# The map is drawn for the part that the peak marks stand on.
def drop_map(runs, config_path=CONFIG, limits_path=LIMITS):
    if len(runs) > 1:
        peak = peak_run(runs)[1]
    else:
        peak = measured(runs[0])
    if peak["window"] != peak["peak"]:
        raise MapError(f"{peak['run']} holds the {peak['name']} part, not the one under the peak marks")
    run = peak["run"]
    figures, total = read_run(run)
    config = tomllib.loads(config_path.read_text())
    limit = tomllib.loads(limits_path.read_text())["limits"]["ir_drop_pct"]
    sources = {net: [(x, y) for layer, x, y in points] for net, points in config["power"]["sources"].items()}
    ir = run / "ir"
    volts = supply_volts(ir / "VDD.log")
    peak_amps = figures["power_mw"] / 1e3 / volts

    nets = {}
    for net in ("VDD", "VSS"):
        nets[net] = bump_currents(ir / f"{net}.current.csv", sources[net])
        fed = sum(nets[net].values())
        if abs(fed - peak_amps) > 0.02 * peak_amps:
            raise MapError(f"{net} feed points carry {fed * 1e3:.1f} mA, the power gives {peak_amps * 1e3:.1f} mA")

    drops = {"VDD": lambda v: (volts - v) / volts * 100, "VSS": lambda v: v / volts * 100}
    points = {}
    worst = {}
    for net, drop in drops.items():
        points[net] = read_points(ir / f"{net}.voltage.csv")
        worst[net] = max(points[net], key=lambda point: drop(point[3]))
    return {"peak": peak, "figures": figures, "total": total, "limit": limit, "volts": volts, "amps": peak_amps,
            "nets": nets, "drops": drops, "points": points, "worst": worst,
            "die": (figures["die_width_um"], figures["die_height_um"]) if "die_width_um" in figures else None}


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Drop map and current per bump from the sign-off power and ir output.")
    parser.add_argument("runs", type=Path, nargs="+",
                        help="sign-off output folders with the power and ir checks, one for each part of the peak run")
    parser.add_argument("--picture", type=Path, help="PNG of the drop on both rails")
    parser.add_argument("--run", help="name of the build run, for the picture's caption")
    parser.add_argument("--commit", help="commit that built the block, for the picture's caption")
    parser.add_argument("--label", help="name of the block in the picture's caption, for a second build such as "
                        "a speed grade")
    parser.add_argument("--config", type=Path, default=CONFIG,
                        help="sign-off configuration with the bumps' feed points")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="limits with the drop limit")
    arguments = parser.parse_args()

    try:
        if arguments.picture and not (arguments.run and arguments.commit):
            raise MapError("the picture names its run: give --run and --commit")
        result = drop_map(arguments.runs, arguments.config, arguments.limits)
        peak = result["peak"]
        figures = result["figures"]
        volts = result["volts"]
        peak_amps = result["amps"]
        limit = result["limit"]
        print(f"run: {peak['run']}, {peak['name']} part, {result['total']}")
        print(f"supply {volts:.3f} V, peak {figures['power_mw']:.2f} mW, {peak_amps * 1e3:.1f} mA a rail, "
              f"{peak_amps * MARGIN * 1e3:.1f} mA at {MARGIN} times peak")
        print("bump  centre (um)   net  peak (mA)  1.25 x peak (mA)")
        for net, found in result["nets"].items():
            for (i, j), amps in sorted(found.items(), key=lambda item: (item[0][1], item[0][0])):
                print(f"{i},{j}   ({BUMP_FIRST + BUMP_PITCH * i:5.0f}, {BUMP_FIRST + BUMP_PITCH * j:4.0f})  {net}  "
                      f"{amps * 1e3:9.2f}  {amps * MARGIN * 1e3:16.2f}")
            print(f"{net}: {len(found)} bumps, {sum(found.values()) * 1e3:.1f} mA, largest "
                  f"{max(found.values()) * 1e3:.2f} mA ({max(found.values()) * MARGIN * 1e3:.2f} mA at {MARGIN} "
                  f"times peak)")

        drops = result["drops"]
        for net, worst in result["worst"].items():
            drop = drops[net](worst[3])
            print(f"{net}: worst {drop:.2f}% at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f}), "
                  f"{drop * MARGIN:.2f}% at {MARGIN} times peak (limit {limit * MARGIN:.1f}%)")

        if arguments.picture:
            die = result["die"]
            if die is None:
                raise MapError("the run gives no die size: run the placement check with power and ir")
            points = result["points"]
            bumps = {bump: net for net, found in result["nets"].items() for bump in found}
            top = max(limit, max(drops[net](point[3]) for net in points for point in points[net]))
            top = 0.5 * int(top / 0.5 + 0.999)
            panels = [panel(points[net], drops[net], die, top, bumps, net) for net in ("VDD", "VSS")]
            block = f" ({arguments.label})" if arguments.label else ""
            caption = [f"Run {arguments.run}{block}, commit {arguments.commit}: the sign-off power and ir checks on the "
                       f"{peak['name']} part of the peak run, {figures['power_mw']:.1f} mW at TT.",
                       "Generated by scripts/ir_map.py. An estimate on the stated SRAM power."]
            picture(arguments.picture, panels, top, limit, caption,
                    source_text(arguments.run, arguments.commit, peak["database"]))
            print(f"picture: {arguments.picture}")
    except (MapError, PeakError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
