#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import signal
import re
import subprocess
import sys
import time
import tomllib
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Netlist, NetlistError, write_edited  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
STOCK_CELLS = PLATFORM / "verilog/stdcell"
LIBERTY = PLATFORM / "lib/NLDM"
RESULTS = ROOT / "build/flow/results/asap7/jihlava_psr/base"
DEFAULT_NETLIST = RESULTS / "6_final.v"
DEFAULT_OUT = ROOT / "build/idle_ratio"
FLOW_CONFIG = ROOT / "flow/config.mk"
POWER_SCRIPT = ROOT / "scripts/idle_power.tcl"
LIMITS = ROOT / "signoff/jihlava_psr.limits.toml"
SDC = ROOT / "constraints/func.sdc"
# The clk_core period of the bench's runs, in ns; the speed grade 1100 gives its own.
PERIOD_NS = None

COMBINATIONAL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                        "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
PRIMITIVES = ROOT / "tb/cell_primitives.sv"
MACRO_MODELS = [ROOT / "tb/psr_fault_pkg.sv"] + sorted((ROOT / "tb/models").glob("*.sv"))
WRAPPER = ROOT / "tb/psr_activity_tb.sv"
MACRO_PATTERN = "fakeram*"
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

IDLE_LIMIT = 0.15
MIN_ANNOTATED = 0.99
MAX_UNEXTRACTED = 0.02                 # drivers without parasitics, per cell
# The -O0 model's build took 26 min with free cores and 57 min on two (runs of release 1.0 and the
# eighth pass), and ran past an hour beside the sign-off run and a second build (run eco12), so the
# build has a limit of its own and more jobs; each simulation and power run keeps --timeout.
THREADS = 8
BUILD_TIMEOUT = 3 * 3600
# Full load is the sustained run, between the ends of its second and last messages. The peak run is
# measured on request over its traffic part, the window of the sign-off power check, and stays out of
# the ratio.
TESTS = ("idle", "sustained")
PEAK_TEST = "peak"
MARKS = {"idle": "idle", "sustained": "steady", "peak": "traffic"}
FIGURES = "figures.json"


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT, env=None):
    # The tool runs in a session of its own, so that a time-out ends its compilers too (run eco12's
    # build left one running after the limit).
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")


# NETLIST FOR SIMULATION
# The kit has simulation models for its RVT cells only, so every cell is simulated as its RVT twin.
# Tap, filler and decap cells have no signal pins and are left out.
def simulation_netlist(netlist, path):
    edits = []
    for instance in netlist.instances:
        start, end = instance.type_span
        if not instance.pins or instance.cell.startswith(PHYSICAL_CELLS):
            edits.append((instance.span[0], instance.span[1], ""))
        elif re.search(r"_ASAP7_75t_(L|SL)$", instance.cell):
            edits.append((start, end, re.sub(r"_(L|SL)$", "_R", instance.cell)))
    write_edited(netlist.text, edits, path)


def model_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    return names


def check_models(netlist, modules):
    missing = set()
    for instance in netlist.instances:
        if not instance.pins or instance.cell.startswith(PHYSICAL_CELLS):
            continue
        cell = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", instance.cell)
        if cell not in modules:
            missing.add(instance.cell)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(sorted(missing)[:5])}")


def root_gate(netlist):
    gates = [instance for instance in netlist.instances
             if "u_root_gate" in instance.name and instance.cell.startswith("ICG")]
    if len(gates) != 1:
        raise CheckError(f"{len(gates)} root clock gates in the netlist, expected one")
    return gates[0]


# SEQUENTIAL MODELS
# The kit instantiates its sequential primitives without instance names, which Verilator accepts only
# for UDPs. The copy names them, so that the two-state modules of cell_primitives.sv can stand in.
def sequential_model(path):
    text = (STOCK_CELLS / SEQUENTIAL_MODEL).read_text()
    count = 0

    def name(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}{match.group(2)} u_{match.group(2)}_{count} ("

    path.write_text(re.sub(r"^(\s*)(altos_\w+)\s*\(", name, text, flags=re.M))


def primitive_guards(paths):
    guards = set()
    for path in paths:
        guards.update(re.findall(r"`ifdef\s+(_udp_def_\w+)", path.read_text()))
    return sorted(guards)


# VERILATOR BUILD
def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["bench"]["files"]]


def build(out, netlist_path, gate, timeout):
    sequential = out / "cells_seq.v"
    sequential_model(sequential)
    combinational = [STOCK_CELLS / name for name in COMBINATIONAL_MODELS]
    guards = primitive_guards(combinational + [STOCK_CELLS / SEQUENTIAL_MODEL])

    # The force goes on the OR of enable and test enable inside the kit's clock gate model, so the flop
    # that drives ENA, and its net, keep their own activity.
    header = out / "root_gate.svh"
    header.write_text(f"`define ROOT_GATE_ENABLE bench.dut.{gate.name} .int_fwire_test\n")

    models = [PRIMITIVES, sequential] + combinational + MACRO_MODELS
    sources = models + [netlist_path, header] + bench_files() + [WRAPPER]
    # Only the netlist's nets are wanted, but the testbench stays traced, because Verilator traces an
    # instance only when the line that instantiates it is traced.
    control = out / "trace.vlt"
    control.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in models))

    # Verilator's optimizations are off. With tracing on they stop on the testbench's forked tasks with an
    # internal error in the local variable pass, and with only that pass off Verilator crashes.
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-O0",
               "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", "psr_activity_tb", "--Mdir", str(objects), "-o", "activity"]
    # Defining the include guards of the kit's primitive tables leaves them out.
    command += [f"+define+{guard}" for guard in guards]
    command += [str(control)] + [str(path) for path in sources]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = objects / "inputs.sha256"
    binary = objects / "activity"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print("simulation: Verilator model is up to date")
        return binary
    if stamp.exists():
        stamp.unlink()

    started = time.time()
    if run(command, out / "build.log", timeout) != 0 or not binary.exists():
        raise CheckError(f"Verilator did not build the simulation, see {out / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"simulation: Verilator build {time.time() - started:.0f} s")
    return binary


# SIMULATION
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$", re.M)


def simulate(binary, out, test, force_clock_on, timeout):
    dump = out / f"{test}.vcd"
    log = out / f"{test}.log"
    command = [str(binary), f"+test={test}", f"+dump={dump}"]
    if PERIOD_NS is not None:
        command.append(f"+period_ns={PERIOD_NS}")
    if force_clock_on:
        command.append("+force_clock_on")
    started = time.time()
    code = run(command, log, timeout)
    seconds = time.time() - started
    text = log.read_text()
    failures = [line for line in text.splitlines() if "FAIL" in line]
    if failures:
        raise CheckError(f"{test} run: {failures[0]}")
    if code != 0 or "BENCH PASS" not in text:
        raise CheckError(f"{test} run did not pass (exit {code}), see {log}")
    if PERIOD_NS is not None and f"clk_core {PERIOD_NS:.3f} ns" not in text:
        raise CheckError(f"{test} run did not print clk_core {PERIOD_NS:.3f} ns, the period asked for")
    if force_clock_on and "root clock gate forced open" not in text:
        raise CheckError(f"{test} run: the root gate was not forced open")

    figures = {name: float(value) for name, value in FIGURE.findall(text)}
    dump_from = re.search(r"^ACTIVITY dump from ([\d.]+) ns$", text, flags=re.M)
    try:
        start = figures[f"{MARKS[test]}_start_ns"]
        end = figures[f"{MARKS[test]}_end_ns"]
    except KeyError as missing:
        raise CheckError(f"{test} run printed no FIGURE {missing.args[0]}")
    if not dump_from:
        raise CheckError(f"{test} run did not start its dump")
    if end <= start:
        raise CheckError(f"{test} window from {start} to {end} ns has no length")
    if float(dump_from.group(1)) > start:
        raise CheckError(f"{test} dump starts at {dump_from.group(1)} ns, after the window at {start} ns")
    if not dump.exists():
        raise CheckError(f"{test} run wrote no {dump}")
    print(f"simulation: {test} at clk_core {PERIOD_NS or 1.0:.3f} ns, window {start:.1f} to {end:.1f} ns ({end - start:.0f} ns), run {seconds:.1f} s")
    return dump, start, end


# ACTIVITY FILE
# The simulator dumps nets, and OpenSTA takes activity by pin. The window file gives every cell pin the
# value of its net, under an instance scope named as OpenSTA names it, with the time set to 0 at the
# window's start and ending exactly at its end.
CODE_CHARACTERS = [chr(c) for c in range(33, 127)]


def new_code(index):
    code = ""
    while True:
        code += CODE_CHARACTERS[index % len(CODE_CHARACTERS)]
        index //= len(CODE_CHARACTERS)
        if index == 0:
            return code


def sta_name(name):
    if not name.startswith("\\"):
        return name
    return re.sub(r"([\[\]/\\])", r"\\\1", name[1:])


def net_key(bit):
    return bit[1:] if bit.startswith("\\") else bit


def parse_range(text):
    match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", text)
    if not match:
        raise CheckError(f"unreadable range {text} in the dump")
    msb = int(match.group(1))
    lsb = int(match.group(2)) if match.group(2) is not None else msb
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(handle, scope):
    widths = {}               # dump code -> width
    names = {}                # net key -> dump code and bit position, most significant first
    stack = []
    timescale = None
    pending = ""
    for line in handle:
        pending += line
        if "$end" not in line:
            continue
        tokens = pending.split()
        pending = ""
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(tokens[1:-1]))
            if not match:
                raise CheckError(f"unreadable timescale {' '.join(tokens)}")
            timescale = (int(match.group(1)) * TIME_UNITS[match.group(2)], "".join(tokens[1:-1]))
        elif keyword == "$scope":
            stack.append(tokens[2])
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$var" and stack[-len(scope):] == scope:
            width = int(tokens[2])
            code = tokens[3]
            name = tokens[4]
            if len(tokens) > 6 and tokens[5].startswith("["):
                bits = [f"{name}[{index}]" for index in parse_range(tokens[5])]
            elif width == 1:
                bits = [name]
            else:
                raise CheckError(f"dump variable {name} of width {width} has no range")
            if len(bits) != width:
                raise CheckError(f"dump variable {name} has width {width} and {len(bits)} bits")
            widths[code] = width
            for position, key in enumerate(bits):
                names.setdefault(key, (code, position))
        elif keyword == "$enddefinitions":
            if timescale is None:
                raise CheckError("the dump has no timescale")
            return widths, names, timescale
    raise CheckError("the dump ends inside its header")


def write_window(netlist, dump, start_ns, end_ns, path, scope):
    with open(dump) as handle:
        widths, names, (tick_ns, timescale) = read_header(handle, scope)

        # CODES
        # One output code for each bit of the dump, shared by every pin on that net.
        outputs = {}

        def output(key):
            source = names.get(net_key(key))
            if source is None:
                return None
            if source not in outputs:
                outputs[source] = new_code(len(outputs))
            return outputs[source]

        # HEADER
        lines = [f"$timescale {timescale} $end", "$scope module jihlava_psr $end"]
        pins = 0
        missing = []
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                code = output(bit)
                if code:
                    lines.append(f"$var wire 1 {code} {sta_name(bit)} $end")
        for instance in netlist.instances:
            if not instance.pins or instance.cell.startswith(PHYSICAL_CELLS):
                continue
            declared = []
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    code = output(bit)
                    if code is None:
                        missing.append(f"{instance.name}/{pin} on {bit}")
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    declared.append(f"$var wire 1 {code} {label} $end")
            if declared:
                lines.append(f"$scope module {sta_name(instance.name)} $end")
                lines += declared
                lines.append("$upscope $end")
                pins += len(declared)
        lines += ["$upscope $end", "$enddefinitions $end"]
        if missing:
            raise CheckError(f"{len(missing)} pins on nets missing from the dump, first {missing[0]}")

        # VALUES
        targets = {}
        for (code, position), target in outputs.items():
            targets.setdefault(code, [None] * widths[code])[position] = target
        start = round(start_ns / tick_ns)
        end = round(end_ns / tick_ns)
        state = {}
        changes = 0
        first_time = None
        now = None
        written = None
        opened = False
        with open(path, "w") as window:
            window.write("\n".join(lines) + "\n")

            def settle():
                if len(state) != len(outputs):
                    raise CheckError(f"{len(outputs) - len(state)} nets have no value at the window's start")
                window.write("#0\n$dumpvars\n")
                window.writelines(f"{value}{code}\n" for code, value in state.items())
                window.write("$end\n")

            for line in handle:
                head = line[:1]
                if head == "#":
                    now = int(line[1:])
                    if first_time is None:
                        first_time = now
                        if now > start:
                            raise CheckError(f"the dump starts at {now * tick_ns:.1f} ns, after the window")
                    if now > start and not opened:
                        settle()
                        opened = True
                    if now > end:
                        break
                    if opened:
                        written = now - start
                        window.write(f"#{written}\n")
                    continue
                if head in "01xzXZ":
                    code = line[1:].strip()
                    slots = targets.get(code)
                    if slots is None:
                        continue
                    values = [head.lower()]
                elif head in "bB":
                    value, code = line[1:].split()
                    slots = targets.get(code)
                    if slots is None:
                        continue
                    fill = value[0].lower() if value[0] in "xXzZ" else "0"
                    values = value.lower().rjust(len(slots), fill)
                else:
                    continue
                for value, target in zip(values, slots):
                    if target is None or state.get(target) == value:
                        continue
                    state[target] = value
                    if opened:
                        window.write(f"{value}{target}\n")
                        changes += 1
            if now is None or now < end:
                raise CheckError(f"the dump ends at {0 if now is None else now * tick_ns:.1f} ns, "
                                 f"before the window's end at {end_ns:.1f} ns")
            if not opened:
                settle()
            if written != end - start:
                window.write(f"#{end - start}\n")
    return pins, changes


# MACRO ACCESS
# The macros are black boxes in the power run. Their share is estimated from the stated power at one
# access a cycle, scaled by the time that each macro's chip enable is high in the window.
def stated_macro_power():
    try:
        table = tomllib.loads(LIMITS.read_text())["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no macro power in {LIMITS} ({error})")
    return {cell: float(value) for cell, value in table.items()}


def macro_access(window_file, netlist, stated):
    macros = {sta_name(instance.name): instance.cell for instance in netlist.instances
              if instance.cell.startswith("fakeram")}
    enables = {}
    scope = []
    with open(window_file) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$scope":
                scope.append(tokens[2])
            elif tokens[0] == "$upscope":
                scope.pop()
            elif tokens[0] == "$var" and tokens[4] == "ce_in" and scope and scope[-1] in macros:
                enables.setdefault(tokens[3], []).append(scope[-1])
            elif tokens[0] == "$enddefinitions":
                break
        missing = set(macros) - {name for names in enables.values() for name in names}
        if missing:
            raise CheckError(f"no chip enable in the window for {', '.join(sorted(missing))}")
        unknown = set(macros.values()) - set(stated)
        if unknown:
            raise CheckError(f"no stated power for {', '.join(sorted(unknown))} in {LIMITS}")

        value = {}
        since = {}
        high = dict.fromkeys(enables, 0)
        now = 0
        for line in handle:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
            elif head in "01xz":
                code = line[1:].strip()
                if code in enables:
                    if value.get(code) == "1":
                        high[code] += now - since[code]
                    value[code] = head
                    since[code] = now
        for code in enables:
            if value.get(code) == "1":
                high[code] += now - since[code]
    if now == 0:
        raise CheckError(f"{window_file} has no length")
    rates = {name: high[code] / now for code, names in enables.items() for name in names}
    power = sum(stated[macros[name]] * rate for name, rate in rates.items())
    return power, rates


# POWER
def flow_settings(path):
    """The configuration's text with an included file beside it in place (the speed grade's settings
    include release 1.3's)."""
    text = []
    for line in path.read_text().splitlines():
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            text.append(flow_settings(path.parent / included.group(1)))
        elif line.strip().startswith("include"):
            raise CheckError(f"cannot follow {line.strip()!r} in {path}")
        else:
            text.append(line)
    return "\n".join(text)


def liberty_files():
    config = flow_settings(FLOW_CONFIG)
    match = re.search(r"^export ASAP7_USE_VT\s*=\s*(.+)$", config, flags=re.M)
    if not match:
        raise CheckError(f"no ASAP7_USE_VT in {FLOW_CONFIG}")
    thresholds = match.group(1).split()
    files = []
    for threshold in thresholds:
        tag = threshold.removesuffix("VT")
        for group in LIBERTY_GROUPS:
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{tag}VT_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"{len(found)} TT Liberty files for {group} {threshold} in {LIBERTY}")
            files += found
    return thresholds, files


def start_power(window, netlist_path, spef, libraries, vcd, out):
    folder = out / f"power_{window}"
    folder.mkdir(exist_ok=True)
    for stale in folder.glob("*.json"):
        stale.unlink()
    environment = dict(os.environ, IDLE_LIBERTY=" ".join(str(path) for path in libraries),
                       IDLE_NETLIST=str(netlist_path), IDLE_SPEF=str(spef or ""), IDLE_VCD=str(vcd),
                       IDLE_SCOPE="jihlava_psr", IDLE_MACROS=MACRO_PATTERN, IDLE_OUT=str(folder),
                       IDLE_SDC=str(SDC))
    log = folder / "sta.log"
    with open(log, "w") as handle:
        process = subprocess.Popen(["sta", "-no_splash", "-exit", str(POWER_SCRIPT)], cwd=ROOT, env=environment,
                                   stdout=handle, stderr=subprocess.STDOUT)
    return process, folder, log


def read_power(window, process, folder, log, macro_count, cells, spef_used, timeout):
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"{window} power ran past {timeout} s, see {log}")
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if code != 0 or errors:
        raise CheckError(f"{window} power: {errors[0] if errors else f'exit {code}'}, see {log}")

    macros = re.search(r"^POWER macros (\d+)$", text, flags=re.M)
    origins = re.search(r"^POWER pins vcd (\d+) constant (\d+) clock (\d+) other (\d+)$", text, flags=re.M)
    if not macros or not origins:
        raise CheckError(f"{window} power log has no macro or pin count, see {log}")
    if int(macros.group(1)) != macro_count:
        raise CheckError(f"{window} power found {macros.group(1)} macros, the netlist has {macro_count}")
    dumped, constant, clock, other = (int(value) for value in origins.groups())
    unextracted = re.search(r"^Found (\d+) unannotated drivers\.$", text, flags=re.M)
    if spef_used:
        if not unextracted:
            raise CheckError(f"{window} power log has no parasitic annotation report, see {log}")
        if int(unextracted.group(1)) > MAX_UNEXTRACTED * cells:
            raise CheckError(f"{window}: {unextracted.group(1)} drivers have no parasitics in the SPEF, "
                             f"more than {MAX_UNEXTRACTED:.0%} of {cells} cells")
    pins = dumped + constant + clock + other
    if pins == 0 or (dumped + constant) / pins < MIN_ANNOTATED:
        first = re.search(r"^POWER first other (.+)$", text, flags=re.M)
        raise CheckError(f"{window}: {dumped + constant} of {pins} cell pins take their activity from the dump, "
                         f"below {MIN_ANNOTATED:.0%}" + (f", first other {first.group(1)}" if first else ""))

    try:
        design = json.loads((folder / "design_power.json").read_text())
        total = float(design["Total"]["total"])
        macro_group = float(design["Macro"]["total"])
        groups = {name: float(design[name]["total"]) * 1e3 for name in ("Sequential", "Combinational", "Clock")}
        leakage = float(design["Total"]["leakage"]) * 1e3
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{window} power report could not be read ({error}), see {folder}")
    if macro_group != 0.0:
        raise CheckError(f"{window} power report gives the macros {macro_group * 1e3:.3f} mW, expected none")
    if not total > 0.0:
        raise CheckError(f"{window} cell power is {total * 1e3:.3f} mW")
    return {"cells_mw": total * 1e3, "groups": groups, "leakage_mw": leakage, "pins": pins, "dumped": dumped,
            "constant": constant, "clock": clock, "unextracted": int(unextracted.group(1)) if unextracted else None}


# FIGURES
def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# MAIN
def main():
    global PERIOD_NS, SDC, LIMITS, FLOW_CONFIG
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle window against the sustained window.")
    parser.add_argument("--netlist", type=Path, default=DEFAULT_NETLIST)
    parser.add_argument("--spef", type=Path, help="parasitics (default: the netlist's own SPEF beside it)")
    parser.add_argument("--no-parasitics", action="store_true", help="pin capacitance only, no wires")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--force-clock-on", action="store_true",
                        help="hold the root clock gate open in both runs (a bad input for the check)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation and power run")
    parser.add_argument("--build-timeout", type=int, default=BUILD_TIMEOUT, help="seconds for the model's build")
    parser.add_argument("--peak", action="store_true",
                        help="also measure the traffic part of the peak test, for the power note")
    parser.add_argument("--period-ns", type=float, help="clk_core period of the bench's runs (default: the bench's)")
    parser.add_argument("--sdc", type=Path, default=SDC, help="func constraints of the power runs")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="limits file with the stated macro power")
    parser.add_argument("--flow-config", type=Path, default=FLOW_CONFIG, help="flow settings naming the thresholds")
    arguments = parser.parse_args()
    PERIOD_NS, SDC, LIMITS, FLOW_CONFIG = (arguments.period_ns, arguments.sdc.resolve(), arguments.limits.resolve(),
                                           arguments.flow_config.resolve())

    started = time.time()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / FIGURES).unlink(missing_ok=True)
    tests = TESTS + ((PEAK_TEST,) if arguments.peak else ())
    failures = []
    peak_failures = []
    figures = {}
    jobs = {}
    record = {"netlist": str(arguments.netlist), "netlist_sha256": None, "database_sha256": None,
              "parasitics": None, "force_clock_on": arguments.force_clock_on, "tests": {}}
    try:
        netlist_path = arguments.netlist.resolve()
        if not netlist_path.exists():
            raise CheckError(f"no netlist at {netlist_path}")
        if arguments.spef and arguments.no_parasitics:
            raise CheckError("--spef and --no-parasitics exclude each other")
        beside = arguments.netlist.with_suffix(".spef")
        spef = arguments.spef or (beside if beside.exists() else None)
        if spef and not spef.exists():
            raise CheckError(f"no SPEF at {spef}")
        if not spef and not arguments.no_parasitics:
            raise CheckError(f"no SPEF ({beside} is missing): give --spef, or --no-parasitics")
        spef = spef.resolve() if spef else None
        record["netlist_sha256"] = file_digest(netlist_path)
        database = netlist_path.with_suffix(".odb")
        record["database_sha256"] = file_digest(database) if database.exists() else None
        record["parasitics"] = str(spef) if spef else None
        for path in [PRIMITIVES, WRAPPER, POWER_SCRIPT, STOCK_CELLS / SEQUENTIAL_MODEL] + MACRO_MODELS:
            if not path.exists():
                raise CheckError(f"missing {path}")

        print(f"netlist: {arguments.netlist}")
        print(f"parasitics: {arguments.spef or spef or 'none, pin capacitance only (--no-parasitics)'}")
        netlist = Netlist(netlist_path)
        macro_count = sum(1 for instance in netlist.instances if instance.cell.startswith("fakeram"))
        cells = sum(1 for instance in netlist.instances
                    if instance.pins and not instance.cell.startswith(PHYSICAL_CELLS + ("fakeram",)))
        print(f"cells: {cells} standard cells with signal pins, {macro_count} macros")
        thresholds, libraries = liberty_files()
        print(f"liberty: TT NLDM, {' '.join(thresholds)}, {len(libraries)} files; macros as black boxes")

        # SIMULATION
        models = [STOCK_CELLS / name for name in COMBINATIONAL_MODELS] + [STOCK_CELLS / SEQUENTIAL_MODEL]
        check_models(netlist, model_modules(models) | model_modules(MACRO_MODELS))
        gate = root_gate(netlist)
        simulation_copy = out / "netlist_sim.v"
        simulation_netlist(netlist, simulation_copy)
        binary = build(out, simulation_copy, gate, max(arguments.timeout, arguments.build_timeout))
        if arguments.force_clock_on:
            print(f"bad input: root clock gate {gate.name.lstrip(chr(92))} ({gate.cell}) forced open")

        # WINDOWS AND POWER
        # Each window's power run starts as soon as its activity file is written. A failure of the peak
        # run is kept apart, so that the ratio is still judged.
        stated = stated_macro_power()
        for test in tests:
            try:
                dump, start, end = simulate(binary, out, test, arguments.force_clock_on, arguments.timeout)
                record["tests"][test] = {"window_ns": [start, end]}
                window_file = out / f"{test}_window.vcd"
                pins, changes = write_window(netlist, dump, start, end, window_file, ["bench", "dut"])
                print(f"activity: {test} {pins} pins, {changes} changes in the window")
                jobs[test] = start_power(test, netlist_path, spef, libraries, window_file, out)
                power, rates = macro_access(window_file, netlist, stated)
                record["tests"][test].update(macro_stated_mw=power, chip_enable=rates)
                print(f"macros: {test} chip enables high {min(rates.values()):.1%} to {max(rates.values()):.1%} "
                      f"of the window, {power:.3f} mW at the stated power (estimate)")
            except CheckError as error:
                if test != PEAK_TEST:
                    raise
                peak_failures.append(f"peak run: {error}")
        for test, (process, folder, log) in jobs.items():
            try:
                figures[test] = read_power(test, process, folder, log, macro_count, cells, spef is not None,
                                           arguments.timeout)
            except CheckError as error:
                if test != PEAK_TEST:
                    raise
                peak_failures.append(f"peak run: {error}")
                continue
            result = figures[test]
            groups = result["groups"]
            record["tests"][test].update(sequential_mw=groups["Sequential"], combinational_mw=groups["Combinational"],
                                         clock_mw=groups["Clock"], leakage_mw=result["leakage_mw"],
                                         cells_mw=result["cells_mw"], pins=result["pins"], dumped=result["dumped"])
            print(f"power: {test} sequential {groups['Sequential']:.3f} mW, combinational "
                  f"{groups['Combinational']:.3f} mW, clock network {groups['Clock']:.3f} mW, "
                  f"leakage {result['leakage_mw']:.3f} mW")
            print(f"power: {test} {result['cells_mw']:.3f} mW, activity of {result['pins']} cell pins from "
                  f"the dump {result['dumped']}, constant {result['constant']}, clock rate {result['clock']}"
                  + ("" if result["unextracted"] is None
                     else f", {result['unextracted']} drivers without parasitics"))
    except (CheckError, NetlistError) as error:
        failures.append(str(error))
    except Exception as error:
        traceback.print_exc()
        failures.append(f"the script stopped on {type(error).__name__}: {error}")
    finally:
        for process, _, _ in jobs.values():
            if process.poll() is None:
                process.kill()

    # SUMMARY
    ratio = None
    if not failures:
        ratio = figures["idle"]["cells_mw"] / figures["sustained"]["cells_mw"]
        print(f"idle {figures['idle']['cells_mw']:.3f} mW, full load {figures['sustained']['cells_mw']:.3f} mW, "
              f"ratio {ratio:.1%} (limit {IDLE_LIMIT:.0%})")
        if ratio > IDLE_LIMIT:
            failures.append(f"idle cell power is {ratio:.1%} of full load, above {IDLE_LIMIT:.0%}")
    if PEAK_TEST in figures and not peak_failures:
        peak = record["tests"][PEAK_TEST]
        print(f"peak: traffic part {peak['cells_mw']:.3f} mW in cells, {peak['macro_stated_mw']:.3f} mW in macros "
              f"at the stated power by access (estimate)")
    record.update(idle_ratio=ratio, limit=IDLE_LIMIT, failures=failures + peak_failures)
    (out / FIGURES).write_text(json.dumps(record, indent=1) + "\n")
    for failure in failures + peak_failures:
        print(f"error: {failure}")
    print(f"figures: {out / FIGURES}")
    print(f"time: {time.time() - started:.0f} s")
    print("IDLE RATIO FAIL" if failures else "IDLE RATIO PASS")
    if peak_failures:
        print("PEAK RUN FAIL")
    return 1 if failures or peak_failures else 0


if __name__ == "__main__":
    sys.exit(main())
