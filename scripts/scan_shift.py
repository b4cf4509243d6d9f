#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STOCK_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
DEFAULT_NETLIST = ROOT / "build/flow/results/asap7/jihlava_psr/base/6_final.v"
DEFAULT_OUT = ROOT / "build/scan_shift"
TESTBENCH = ROOT / "tb/psr_scan_shift_tb.sv"
MACRO_MODELS = [ROOT / "tb/psr_fault_pkg.sv"] + sorted((ROOT / "tb/models").glob("*.sv"))
STOCK_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

CHAINS = 32
CHAIN_BALANCE = 0.10
CLOCK_PORTS = ("clk_core", "hclk", "tck")
SEED = 20
PATTERN_LIMIT = 8192                   # size of the testbench pattern memory
EXTRA_CYCLES = 16


class NetlistError(Exception):
    pass


# SEQUENTIAL CELL MODELS
# The stock sequential models are UDP tables with zero delay. Every flop and latch output here
# changes 10 ps after its clock, so that clock branches of different depth in a zero-delay netlist
# cannot race the chain. Clock gate outputs have no delay, since they are part of the clock tree.
def sequential_models():
    text = ["`timescale 1ns/1ps", ""]
    cells = {}

    def add(name, ports, body):
        cells[name] = ports
        declarations = "\n".join(f"  {direction} {pin};" for pin, direction in ports.items())
        text.append(f"module {name}_ASAP7_75t_R ({', '.join(ports)});\n{declarations}\n{body}\nendmodule\n")

    for size in ("x1", "x2", "x3"):
        add(f"DFFHQN{size}", {"QN": "output reg", "D": "input", "CLK": "input"},
            "  always @(posedge CLK) QN <= #0.01 ~D;")
        add(f"DFFLQN{size}", {"QN": "output reg", "D": "input", "CLK": "input"},
            "  always @(negedge CLK) QN <= #0.01 ~D;")
        add(f"DLL{size}", {"Q": "output reg", "D": "input", "CLK": "input"},
            "  always_latch if (!CLK) Q <= #0.01 D;")
        add(f"DHL{size}", {"Q": "output reg", "D": "input", "CLK": "input"},
            "  always_latch if (CLK) Q <= #0.01 D;")
    add("DFFHQx4", {"Q": "output reg", "D": "input", "CLK": "input"},
        "  always @(posedge CLK) Q <= #0.01 D;")
    add("DFFLQx4", {"Q": "output reg", "D": "input", "CLK": "input"},
        "  always @(negedge CLK) Q <= #0.01 D;")
    add("DFFASRHQNx1", {"QN": "output reg", "D": "input", "RESETN": "input", "SETN": "input", "CLK": "input"},
        "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
        "    if (!RESETN) QN <= #0.01 1'b1;\n"
        "    else if (!SETN) QN <= #0.01 1'b0;\n"
        "    else QN <= #0.01 ~D;")
    for size in ("x1", "x2", "x3", "x4"):
        add(f"SDFH{size}", {"QN": "output reg", "D": "input", "SE": "input", "SI": "input", "CLK": "input"},
            "  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);")
        add(f"SDFL{size}", {"QN": "output reg", "D": "input", "SE": "input", "SI": "input", "CLK": "input"},
            "  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);")
    for size in ("x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"):
        add(f"ICG{size}", {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"},
            "  reg enable;\n"
            "  always_latch if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;")
    return "\n".join(text), cells


# PIN DIRECTIONS OF THE MODELS
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b(?:\s+(?:logic|wire|reg))?\s*(?:\[[^\]]*\]\s*)?"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


def model_pins(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for declaration in PORT_DECLARATION.finditer(match.group(2)):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            modules[match.group(1)] = pins
    return modules


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.=:])
""", re.X | re.S)


class Instance:
    __slots__ = ("cell", "name", "pins", "spans", "type_span", "span")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self.tokens = self.tokenize()
        self.position = 0
        self.parse()

    def tokenize(self):
        tokens = []
        end = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != end:
                break
            end = match.end()
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                tokens.append((kind, match.group(), match.start(), end))
        if end != len(self.text):
            self.fail_at(end, "unreadable text")
        return tokens

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail_at(self, offset, message):
        line = self.line_of(offset)
        source = self.text.splitlines()[line - 1].strip() if self.text else ""
        raise NetlistError(f"{self.path.name} line {line}: {message}: {source[:100]}")

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path.name}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, text=None, kinds=None):
        token = self.peek()
        if (text is not None and token[1] != text) or (kinds is not None and token[0] not in kinds):
            self.fail_at(token[2], f"expected {text or ' or '.join(kinds)}, found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, text, _, _ = self.take(kinds=("name", "escaped"))
        return text if kind == "name" else "\\" + text[1:]

    def bit_range(self):
        self.take("[")
        msb = int(self.take(kinds=("number",))[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take(kinds=("number",))[1])
        self.take("]")
        return msb, lsb

    def bits(self, base, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, text, start, _ = self.peek()
        if text == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            width = re.match(r"(\d*)'", text)
            return [None] * (int(width.group(1)) if width and width.group(1) else 1)
        base = self.identifier()
        if self.peek()[1] == "[":
            msb, lsb = self.bit_range()
            return self.bits(base, msb, lsb)
        if base in self.ranges:
            return self.bits(base, *self.ranges[base])
        return [base]

    def declaration(self, keyword):
        bounds = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds:
                self.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                self.ports[name] = keyword
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell_token = self.take(kinds=("name",))
        instance = Instance(cell_token[1], self.identifier())
        instance.type_span = (cell_token[2], cell_token[3])
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.take(kinds=("name",))[1]
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression()
            end = self.take(")")[2]
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(")")
        instance.span = (cell_token[2], self.take(";")[3])
        self.instances.append(instance)

    def parse(self):
        while self.position < len(self.tokens):
            kind, text, start, _ = self.peek()
            if text == "module":
                if self.module:
                    self.fail_at(start, "a second module (the netlist must be flat)")
                self.take()
                self.module = self.identifier()
                self.take("(")
                while self.peek()[1] != ")":
                    self.take()
                self.take(")")
                self.take(";")
            elif text in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(text)
            elif text == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail_at(start, "assign of unequal widths")
                self.assigns.extend(zip(target, source))
            elif text == "endmodule":
                self.take()
            elif kind == "name" and self.module:
                self.instance()
            else:
                self.fail_at(start, "unparsed statement")

    def port_bits(self, name):
        return self.bits(name, *self.ranges[name]) if name in self.ranges else [name]


def display(net):
    return net[1:] if net and net.startswith("\\") else net


# CONNECTIVITY
def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)


def kind_of(cell):
    base = base_cell(cell)
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("SDF"):
        return "scan"
    if base.startswith("DFF"):
        return "flop"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


class Design:
    def __init__(self, netlist, pins):
        self.netlist = netlist
        self.parent = {}
        for target, source in netlist.assigns:
            if target and source:
                self.parent[self.root(target)] = self.root(source)
        self.driver = {}
        self.loads = {}
        self.unmodelled = set()
        self.physical = []
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if direction == "input":
                    self.driver[self.root(bit)] = ("port", bit)
                else:
                    self.loads.setdefault(self.root(bit), []).append(("port", bit))
        self.cells = []
        for instance in netlist.instances:
            if not instance.pins:
                self.physical.append(instance)
                continue
            model = pins.get(base_cell(instance.cell) + "_ASAP7_75t_R", pins.get(instance.cell))
            if model is None:
                self.unmodelled.add(instance.cell)
                continue
            self.cells.append(instance)
            for pin, bits in instance.pins.items():
                direction = model.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.root(bit)
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        self.clock_cache = {}

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin) or [None]
        return self.root(bits[0]) if bits[0] else None

    # Clock port of a clock pin, through buffers, inverters and clock gates, with its polarity.
    def clock_source(self, net):
        inverted = 0
        path = []
        for _ in range(64):
            if net is None:
                return None, inverted, "unconnected clock"
            if net in self.clock_cache:
                port, polarity, problem = self.clock_cache[net]
                result = (port, polarity ^ inverted, problem)
                break
            path.append((net, inverted))
            driver = self.driver.get(net)
            if driver is None:
                result = (None, inverted, f"undriven clock net {display(net)}")
                break
            instance, pin = driver
            if instance == "port":
                result = (pin, inverted, None)
                break
            kind = kind_of(instance.cell)
            if kind == "inverter":
                inverted ^= 1
                net = self.net_of(instance, "A")
            elif kind == "buffer":
                net = self.net_of(instance, "A")
            elif kind == "gate":
                net = self.net_of(instance, "CLK")
            else:
                result = (None, inverted, f"clock passes {instance.cell} {display(instance.name)}")
                break
        else:
            result = (None, inverted, "clock path longer than 64 cells")
        for step, polarity in path:
            self.clock_cache[step] = (result[0], result[1] ^ polarity, result[2])
        return result

    # Chain elements fed by a net, looking through buffers and inverters.
    def chain_loads(self, net):
        found = []
        stack = [(net, 0, 0, 0)]
        seen = set()
        while stack:
            net, inverters, buffers, depth = stack.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverters, buffers))
                    continue
                kind = kind_of(instance.cell)
                if kind == "scan" and pin == "SI":
                    found.append(("scan", instance, inverters, buffers))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance, inverters, buffers))
                elif kind in ("buffer", "inverter") and pin == "A":
                    stack.append((self.net_of(instance, "Y"), inverters + (kind == "inverter"),
                                  buffers + (kind == "buffer"), depth + 1))
        return found


# CHAIN TRACE
class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []              # (kind, instance, clock port)
        self.flops = 0
        self.inverters = 0
        self.buffers = 0
        self.lockups = 0
        self.clock_changes = 0
        self.problems = []
        self.changes = []
        self.complete = False

    @property
    def inversions(self):
        return self.flops + self.inverters


def trace_chains(design, count):
    chains = []
    owner = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        if design.driver.get(design.root(f"scan_in[{index}]")) != ("port", f"scan_in[{index}]"):
            chain.problems.append(f"no input port scan_in[{index}]")
            continue
        net = design.root(f"scan_in[{index}]")
        previous_clock = None
        pending_latch = None
        while True:
            loads = design.chain_loads(net)
            if not loads:
                last = chain.elements[-1][1].name if chain.elements else f"scan_in[{index}]"
                chain.problems.append(f"broken after {chain.flops} flops: nothing on the chain follows {display(last)}")
                break
            if len(loads) > 1:
                names = ", ".join(display(load[1] if load[0] == "port" else load[1].name) for load in loads[:3])
                chain.problems.append(f"forks after {chain.flops} flops into {names}")
                break
            kind, item, inverters, buffers = loads[0]
            chain.inverters += inverters
            chain.buffers += buffers
            if kind == "port":
                if item != f"scan_out[{index}]":
                    chain.problems.append(f"ends at {item} instead of scan_out[{index}]")
                else:
                    chain.complete = True
                break
            if item.name in owner:
                chain.problems.append(f"reaches {display(item.name)} again, already on chain {owner[item.name]}")
                break
            owner[item.name] = index
            clock, inverted, problem = design.clock_source(design.net_of(item, "CLK"))
            if problem:
                chain.problems.append(f"{display(item.name)}: {problem}")
            elif clock not in CLOCK_PORTS:
                chain.problems.append(f"{display(item.name)} is clocked from {clock}")
            if kind == "latch":
                chain.lockups += 1
                chain.elements.append(("latch", item, clock))
                if base_cell(item.cell).startswith("DHL") or inverted:
                    chain.problems.append(f"lockup {display(item.name)} is open while its clock is high")
                if previous_clock is None:
                    chain.problems.append(f"lockup {display(item.name)} stands before the first flop")
                elif clock != previous_clock:
                    chain.problems.append(f"lockup {display(item.name)} is on {clock}, the flop before it on {previous_clock}")
                pending_latch = item
                net = design.net_of(item, "Q")
                continue
            chain.flops += 1
            chain.elements.append(("scan", item, clock))
            if inverted:
                chain.problems.append(f"{display(item.name)} shifts on the falling edge of {clock}")
            if previous_clock is not None and clock != previous_clock:
                chain.clock_changes += 1
                if pending_latch is None:
                    chain.problems.append(f"changes from {previous_clock} to {clock} at {display(item.name)} without a lockup latch")
                else:
                    chain.changes.append(f"{previous_clock} to {clock} at flop {chain.flops} through {display(pending_latch.name)}")
            previous_clock = clock
            pending_latch = None
            net = design.net_of(item, "QN")
            if net is None:
                chain.problems.append(f"{display(item.name)} has no QN net")
                break
    return chains, owner


def check_structure(design, chains, owner):
    failures = []
    for chain in chains:
        for problem in chain.problems:
            failures.append(f"chain {chain.index}: {problem}")
    scan_flops = [cell for cell in design.cells if kind_of(cell.cell) == "scan"]
    unstitched = sorted(display(cell.name) for cell in scan_flops if cell.name not in owner)
    if unstitched:
        failures.append(f"{len(unstitched)} scan flops are on no chain, first {unstitched[0]}")
    lengths = [chain.flops for chain in chains if chain.complete]
    if len(lengths) == len(chains) and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_BALANCE:
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%, "
                            f"more than {100 * CHAIN_BALANCE:.0f}%")
    return failures, len(scan_flops)


def write_chain_list(chains, unscanned, path):
    with open(path, "w") as out:
        for chain in chains:
            out.write(f"chain {chain.index}\n")
            for position, (kind, instance, clock) in enumerate(chain.elements):
                out.write(f"  {position:4d} {kind:5s} {clock or '-':8s} {base_cell(instance.cell):10s} {display(instance.name)}\n")
        out.write("off the chains\n")
        for instance in unscanned:
            out.write(f"  {base_cell(instance.cell):12s} {display(instance.name)}\n")


# FAULTS FOR DEMONSTRATION
# Each fault is made in a copy of the netlist, at the middle flop of the chain.
def fault_edits(design, chains, fault, index):
    if not 0 <= index < len(chains):
        raise NetlistError(f"no chain {index} to change")
    flops = [instance for kind, instance, _ in chains[index].elements if kind == "scan"]
    if len(flops) < 3:
        raise NetlistError(f"chain {index} is too short to change")
    middle = len(flops) // 2
    flop = flops[middle]
    text = design.netlist.text

    def connection(instance, pin):
        start, end = instance.spans[pin]
        return text[start:end]

    if fault == "break":
        # The flop's own D takes the place of its scan input, so the chain stops at the flop before.
        return [(*flop.spans["SI"], connection(flop, "D"))], f"SI of {display(flop.name)} rewired to its D net"
    if fault == "drop":
        after = flops[middle + 1]
        return ([(*after.spans["SI"], connection(flop, "SI")), (*flop.spans["SI"], "1'b0")],
                f"{display(flop.name)} dropped: the next flop takes its scan input, and its SI is tied low")
    if fault == "enable":
        return [(*flop.spans["SE"], "1'b0")], f"SE of {display(flop.name)} tied low"
    raise NetlistError(f"unknown fault {fault}")


def write_edited(text, edits, path):
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    path.write_text("".join(pieces))


# SIMULATION
def simulation_netlist(design, path):
    edits = []
    for instance in design.netlist.instances:
        start, end = instance.type_span
        if not instance.pins:
            edits.append((instance.span[0], instance.span[1], ""))
        elif instance.cell != base_cell(instance.cell) and not instance.cell.endswith("_R"):
            edits.append((start, end, base_cell(instance.cell) + "_ASAP7_75t_R"))
    write_edited(design.netlist.text, edits, path)


def simulate(design, chains, out, cycles, seed, timeout):
    random_bits = random.Random(seed)
    patterns = [random_bits.getrandbits(CHAINS) for _ in range(cycles)]
    (out / "patterns.hex").write_text("".join(f"{word:08x}\n" for word in patterns))
    simulation_netlist(design, out / "netlist_sim.v")
    command = ["iverilog", "-g2012", "-o", str(out / "shift.vvp"), "-s", "psr_scan_shift_tb"]
    command += [str(path) for path in MACRO_MODELS]
    command += [str(out / "cells_seq.v")]
    for name in STOCK_MODELS:
        command += ["-l", str(STOCK_CELLS / name)]
    command += [str(out / "netlist_sim.v"), str(TESTBENCH)]
    started = time.time()
    with open(out / "compile.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            return None, "iverilog is not installed"
        except subprocess.TimeoutExpired:
            return None, f"compilation ran past {timeout} s"
    if result.returncode != 0:
        return None, f"iverilog failed (exit {result.returncode}), see {out / 'compile.log'}"
    compile_seconds = time.time() - started
    remaining = max(1, timeout - compile_seconds)
    command = ["vvp", "-n", str(out / "shift.vvp"), f"+patterns={out / 'patterns.hex'}",
               f"+result={out / 'scan_out.txt'}", f"+cycles={cycles}"]
    with open(out / "run.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=remaining)
        except FileNotFoundError:
            return None, "vvp is not installed"
        except subprocess.TimeoutExpired:
            return None, f"simulation ran past {timeout} s"
    log_text = (out / "run.log").read_text()
    if result.returncode != 0 or "SHIFT DONE" not in log_text:
        return None, f"simulation did not finish (exit {result.returncode}), see {out / 'run.log'}"
    samples = (out / "scan_out.txt").read_text().split()
    if len(samples) != cycles or any(not re.fullmatch(r"[01xzXZ]{32}", sample) for sample in samples):
        return None, f"scan_out record has {len(samples)} samples of {cycles}, or an unreadable line"
    timing = f"compile {compile_seconds:.0f} s, run {time.time() - started - compile_seconds:.0f} s"
    return (patterns, samples, timing), None


def compare(chains, patterns, samples):
    results = {}
    for chain in chains:
        if not chain.complete:
            continue
        # scan_out is strobed after the clock edge, so a chain of one flop shows the bit of the same cycle.
        delay = max(chain.flops - 1, 0)
        parity = chain.inversions % 2
        compared = mismatches = unknown = 0
        first = []
        for cycle in range(delay, len(samples)):
            expected = ((patterns[cycle - delay] >> chain.index) & 1) ^ parity
            observed = samples[cycle][CHAINS - 1 - chain.index]
            compared += 1
            if observed not in "01":
                unknown += 1
            if observed != str(expected):
                mismatches += 1
                if len(first) < 3:
                    first.append(f"cycle {cycle} expected {expected} got {observed}")
        results[chain.index] = (compared, mismatches, unknown, first)
    return results


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a gate-level netlist.")
    parser.add_argument("--netlist", type=Path, default=DEFAULT_NETLIST)
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--timeout", type=int, default=540, help="seconds for compilation and simulation")
    faults = parser.add_mutually_exclusive_group()
    faults.add_argument("--break-chain", type=int, metavar="N", help="rewire one SI of chain N in a copy")
    faults.add_argument("--drop-flop", type=int, metavar="N", help="take one flop out of chain N in a copy")
    faults.add_argument("--tie-scan-enable", type=int, metavar="N", help="tie SE of one flop of chain N low in a copy")
    arguments = parser.parse_args()

    started = time.time()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        seq_text, seq_cells = sequential_models()
        (out / "cells_seq.v").write_text(seq_text)
        missing = [path for path in [STOCK_CELLS / name for name in STOCK_MODELS] + MACRO_MODELS + [TESTBENCH]
                   if not path.exists()]
        if missing:
            raise NetlistError(f"missing model or testbench {missing[0]}")
        pins = model_pins([STOCK_CELLS / name for name in STOCK_MODELS] + MACRO_MODELS)
        for name, ports in seq_cells.items():
            pins[name + "_ASAP7_75t_R"] = {pin: direction.split()[0] for pin, direction in ports.items()}

        netlist_path = arguments.netlist
        if not netlist_path.exists():
            raise NetlistError(f"no netlist at {netlist_path}")
        design = Design(Netlist(netlist_path), pins)

        fault = [(name, value) for name, value in (("break", arguments.break_chain), ("drop", arguments.drop_flop),
                                                   ("enable", arguments.tie_scan_enable)) if value is not None]
        if fault:
            chains, _ = trace_chains(design, CHAINS)
            edits, description = fault_edits(design, chains, *fault[0])
            netlist_path = out / f"{netlist_path.stem}_{fault[0][0]}_{fault[0][1]}.v"
            write_edited(design.netlist.text, edits, netlist_path)
            print(f"fault: {description}, written to {netlist_path}")
            design = Design(Netlist(netlist_path), pins)

        print(f"netlist: {netlist_path}")
        print(f"cells: {len(design.cells)} with signal pins, {len(design.physical)} physical only")
        if design.unmodelled:
            raise NetlistError(f"no simulation model for {', '.join(sorted(design.unmodelled)[:5])}")

        chains, owner = trace_chains(design, CHAINS)
        unscanned = sorted((cell for cell in design.cells if kind_of(cell.cell) == "flop"), key=lambda cell: cell.name)
        write_chain_list(chains, unscanned, out / "chains.txt")
        structure_failures, scan_count = check_structure(design, chains, owner)
        failures += structure_failures
        types = {}
        for cell in unscanned:
            types[base_cell(cell.cell)] = types.get(base_cell(cell.cell), 0) + 1
        print(f"scan flops: {scan_count}, on chains {len(owner) - sum(chain.lockups for chain in chains)}; "
              f"flops off the chains: {len(unscanned)} "
              f"({', '.join(f'{count} {name}' for name, count in sorted(types.items()))})")

        complete = [chain for chain in chains if chain.complete]
        longest = max((chain.flops for chain in complete), default=0)
        cycles = 2 * longest + EXTRA_CYCLES
        results = {}
        if not complete:
            failures.append("no chain could be traced, nothing to simulate")
        elif cycles > PATTERN_LIMIT:
            failures.append(f"{cycles} shift cycles exceed the testbench's {PATTERN_LIMIT}")
        else:
            outcome, problem = simulate(design, chains, out, cycles, arguments.seed, arguments.timeout)
            if problem:
                failures.append(f"simulation: {problem}")
            else:
                patterns, samples, timing = outcome
                print(f"simulation: {cycles} shift cycles at 10 ns, seed {arguments.seed}, {timing}")
                results = compare(chains, patterns, samples)
    except NetlistError as error:
        failures.append(str(error))
        chains, results = [], {}
    except Exception as error:
        traceback.print_exc()
        failures.append(f"the script stopped on {type(error).__name__}: {error}")
        chains, results = [], {}

    # SUMMARY
    for chain in chains:
        compared, mismatches, unknown, first = results.get(chain.index, (0, 0, 0, []))
        status = "ok" if chain.complete and not chain.problems and compared and not mismatches else "FAIL"
        print(f"chain {chain.index:2d}  length {chain.flops:4d}  inversions {chain.inversions:4d}  "
              f"clock changes {chain.clock_changes}  lockups {chain.lockups}  "
              f"compared {compared:4d}  mismatches {mismatches:4d}  {status}")
        if mismatches:
            failures.append(f"chain {chain.index}: {mismatches} of {compared} bits differ ({unknown} unknown), "
                            f"first {first[0]}")
        elif chain.complete and not compared and results:
            failures.append(f"chain {chain.index}: no bit compared")
    for chain in chains:
        for change in chain.changes:
            print(f"chain {chain.index}: {change}")
    inverting = [chain.index for chain in chains if chain.complete and chain.inversions % 2]
    if chains:
        print(f"inverting chains (scan_out is the complement of scan_in): {len(inverting)} of {len(chains)}")
    for failure in failures:
        print(f"error: {failure}")
    print(f"time: {time.time() - started:.0f} s")
    if failures:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
