#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MEMORY_MODELS = [ROOT / "tb/models/fakeram_256x64.sv"]

# Held high in shift. Every other input but the clocks is held at 0.
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "frst_n": 1}

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
EXTRA_BITS = 64
SHIFT_PERIOD_NS = 10

# Clock to output of every flop model in the run-time copy. Clock trees, buffers and clock gates
# have no delay in these models, so a flop that changed at the clock edge itself would race the
# next flop of the chain when their clocks pass through different numbers of cells.
FLOP_DELAY_NS = 0.02

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}


class CheckError(Exception):
    pass


# NETLIST READER

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*|\S")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = {}
        self.parent = {}
        self.drivers = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        return [(name, None)]

    # Union of nets joined by assigns
    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            following = self.parent[bit]
            self.parent[bit] = root
            bit = following
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        # Constants and ports stay representatives
        if right[0] == "'" or (right[0] in self.directions and left[0] != "'"):
            left, right = right, left
        self.parent[right] = left


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", token)
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d in "z?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d in "z?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else max(32, len(bits))
    bits = bits.replace("?", "z")
    pad = bits[0] if bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return [("'", b) for b in bits]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENTS.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.source}: expected {expected or 'a token'}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token.startswith("`"):
                continue
            if token != "module":
                raise CheckError(f"{self.source}: unexpected {token} outside a module")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            raise CheckError(f"{self.source}: parameters in module {module.name}")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in KEYWORDS:
                    raise CheckError(f"{self.source}: module {module.name} has an ANSI header")
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in KEYWORDS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token is None:
                raise CheckError(f"{self.source}: module {module.name} has no endmodule")
            else:
                self.instance(module)
        return module

    def declaration(self, module):
        kind = self.take()
        while self.peek() in KEYWORDS:
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == "=":
                self.take("=")
                module.assigns.append(([("id", name, None)], self.expression()))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise CheckError(f"{self.source}: parameters on an instance of {cell}")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                raise CheckError(f"{self.source}: {name} connects pins by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise CheckError(f"{self.source}: instance {name} twice in {module.name}")
        module.instances[name] = (cell, pins)

    # Expressions are kept as lists of parts, expanded to bits once the declarations are read
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek() or "") and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return parts
        if "'" in token:
            self.take()
            return [("const", token)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [("id", name, (high, low))]
        return [("id", name, None)]


def expand(module, parts):
    bits = []
    for part in parts:
        if part[0] == "const":
            bits.extend(constant_bits(part[1]))
            continue
        _, name, select = part
        if select is None:
            bits.extend(module.bits(name))
        else:
            high, low = select
            step = -1 if high >= low else 1
            bits.extend((name, i) for i in range(high, low + step, step))
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"missing netlist {path}")
        for name, module in Parser(path.read_text(), str(path)).modules().items():
            if name in modules:
                raise CheckError(f"module {name} defined twice")
            modules[name] = module
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise CheckError(f"no module {name} in the netlists")
        return modules[name]
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [m for m in modules if m not in used]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top module among {', '.join(sorted(tops))}")
    return modules[tops[0]]


# CELL MODELS

BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.S | re.M)
EMPTY_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")


def kit_blocks(cell_dir):
    files = sorted(Path(cell_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no ASAP7 cell models in {cell_dir}")
    modules = {}
    primitives = {}
    for path in files:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            (modules if kind == "module" else primitives).setdefault(name, match.group(0))
    return modules, primitives


def port_directions(text):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[[^\]]*\])?\s*"
                             r"([A-Za-z_]\w*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_]\w*)*)")
    for kind, bounds, names in declaration.findall(text):
        width = None
        if bounds:
            msb, lsb = (int(v) for v in re.findall(r"\d+", bounds)[:2])
            width = (msb, lsb)
        for name in re.split(r"\s*,\s*", names.strip()):
            directions[name] = (kind, width)
    return directions


def model_text(name, kit_text, base):
    text = kit_text.replace(f"module {base}", f"module {name}", 1) if base != name else kit_text

    # Timing checks drive the delayed copies of the inputs. They are dropped and the copies driven
    # straight, which also spares the simulator the kit's edge-sensitive ifnone paths.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    inputs = [pin for pin, (kind, _) in port_directions(text).items() if kind == "input"]
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in inputs
                      if re.search(rf"\bdelayed_{pin}\b", text))
    if name.startswith(("DFF", "SDF", "DHL", "DLL")):
        text, count = re.subn(r"\bbuf\s*\(\s*(QN|Q)\s*,", rf"buf #({FLOP_DELAY_NS}) (\1,", text)
        if count != 1:
            raise CheckError(f"cannot find the output of flop model {name}")
    return re.sub(r"\bendmodule\b", assigns + "endmodule", text)


def cell_library(modules, cell_dir, memory_models, path):
    kit_modules, primitives = kit_blocks(cell_dir)
    memory = {}
    for model in memory_models:
        if not Path(model).is_file():
            raise CheckError(f"missing model {model}")
        for name in re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M):
            memory[name] = Path(model)

    used = sorted({cell for module in modules.values() for cell, _ in module.instances.values()} - set(modules))
    texts = []
    pins = {}
    for cell in used:
        if cell in memory:
            pins[cell] = port_directions(memory[cell].read_text())
            continue
        match = re.fullmatch(r"(.*)_ASAP7_75t_(R|L|SL)", cell)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else cell
        if base in kit_modules:
            text = model_text(cell, kit_modules[base], base)
        elif EMPTY_CELLS.match(cell):
            text = f"module {cell};\nendmodule\n"
        else:
            raise CheckError(f"no simulation model for cell {cell}")
        pins[cell] = port_directions(text)
        texts.append(text)

    for module in modules.values():
        pins[module.name] = {p: (module.directions[p], module.ranges.get(p)) for p in module.ports}

    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ["// Generated by scripts/scan_flush.py from the ASAP7 cell models, for simulation only",
             "`timescale 1ns/10ps"]
    lines += [primitives[name] for name in sorted(primitives)]
    lines += texts
    path.write_text("\n\n".join(lines) + "\n")
    return pins, [path] + sorted(set(memory.values()))


# CONNECTIVITY

CELL_PINS = {}


def connect(modules, pins):
    CELL_PINS.update(pins)
    for module in modules.values():
        for left, right in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                module.union(a, b)

        connections = {}
        drivers = {}
        for name, (cell, pin_parts) in module.instances.items():
            if cell not in pins:
                raise CheckError(f"{module.name}: no pins known for cell {cell}")
            cell_pins = pins[cell]
            bound = {}
            for pin, parts in pin_parts.items():
                if pin not in cell_pins:
                    raise CheckError(f"{module.name}: {name} ({cell}) has no pin {pin}")
                kind, width = cell_pins[pin]
                bits = expand(module, parts)
                indexes = [None] if width is None else list(range(width[0], width[1] - 1, -1)) \
                    if width[0] >= width[1] else list(range(width[0], width[1] + 1))
                if bits and len(bits) != len(indexes):
                    raise CheckError(f"{module.name}: {name}.{pin} takes {len(indexes)} bits, given {len(bits)}")
                for index, bit in zip(indexes, bits):
                    net = module.find(bit)
                    bound[(pin, index)] = net
                    if kind == "output":
                        drivers.setdefault(net, []).append((name, pin, index))
            connections[name] = bound
        module.connections = connections
        module.drivers = drivers


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


def is_scan_flop(module, name):
    return "SI" in CELL_PINS[module.instances[name][0]]


def driver_of(module, net, what):
    if net[0] == "'":
        raise CheckError(f"{what} is tied to {net[1]} in {module.name}")
    if net[0] in module.directions and module.directions[net[0]] == "input":
        return None
    found = module.drivers.get(net, [])
    if not found:
        raise CheckError(f"{what} reaches the undriven net {format_bit(net)} in {module.name}")
    if len(found) > 1:
        raise CheckError(f"{what} reaches {format_bit(net)} with {len(found)} drivers in {module.name}")
    return found[0]


def format_bit(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# CHAIN AND CLOCK TRACES

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chain_cache = {}
        self.clock_cache = {}

    # Walks back from a net to an input port of the module: the port, the scan flops passed
    # (input side first), and whether the data comes out inverted.
    def chain(self, module, net, what):
        key = (module.name, net)
        if key in self.chain_cache:
            return self.chain_cache[key]
        stages = []
        inverted = False
        for _ in range(200000):
            found = driver_of(module, net, what)
            if found is None:
                break
            name, pin, index = found
            cell = module.instances[name][0]
            bound = module.connections[name]
            if cell in self.modules:
                inner = self.modules[cell]
                port, inner_stages, inner_inverted = self.chain(inner, inner.find((pin, index)), what)
                stages = [((name,) + path, flop) for path, flop in inner_stages] + stages
                inverted ^= inner_inverted
                if port not in bound:
                    raise CheckError(f"{what} reaches the open pin {name}.{format_bit(port)} in {module.name}")
                net = bound[port]
            elif is_scan_flop(module, name) and pin == "QN":
                stages.insert(0, ((), name))
                inverted = not inverted
                if ("SI", None) not in bound:
                    raise CheckError(f"{what} reaches {name}, whose SI pin is open, in {module.name}")
                net = bound[("SI", None)]
            elif (is_buffer(cell) or is_inverter(cell)) and ("A", None) in bound:
                inverted ^= is_inverter(cell)
                net = bound[("A", None)]
            else:
                raise CheckError(f"{what} passes through {name} ({cell}) pin {pin} in {module.name}")
        else:
            raise CheckError(f"{what} loops in {module.name}")
        result = (net, stages, inverted)
        self.chain_cache[key] = result
        return result

    # The input port of the module that a clock pin's net comes from
    def clock(self, module, net, what):
        key = (module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        start = net
        for _ in range(10000):
            found = driver_of(module, net, what)
            if found is None:
                break
            name, pin, index = found
            cell = module.instances[name][0]
            bound = module.connections[name]
            if cell in self.modules:
                inner = self.modules[cell]
                port = self.clock(inner, inner.find((pin, index)), what)
                net = bound.get(port)
                if net is None:
                    raise CheckError(f"{what} reaches the open pin {name}.{format_bit(port)}")
            elif cell.startswith("ICG") and pin == "GCLK":
                net = bound[("CLK", None)]
            elif (is_buffer(cell) or is_inverter(cell)) and ("A", None) in bound:
                net = bound[("A", None)]
            else:
                raise CheckError(f"{what} passes through {name} ({cell}) in {module.name}")
        else:
            raise CheckError(f"{what} loops in {module.name}")
        self.clock_cache[(module.name, start)] = net
        return net

    def flop_clock(self, top, path, flop):
        modules = [top]
        for name in path:
            modules.append(self.modules[modules[-1].instances[name][0]])
        module = modules[-1]
        what = f"clock of {'/'.join(path + (flop,))}"
        net = self.clock(module, module.connections[flop][("CLK", None)], what)
        for level in range(len(path) - 1, -1, -1):
            parent = modules[level]
            bound = parent.connections[path[level]]
            if net not in bound:
                raise CheckError(f"{what} reaches the open pin {path[level]}.{format_bit(net)}")
            net = self.clock(parent, bound[net], what)
        return format_bit(net)


def scan_flops(modules, module, path=()):
    for name, (cell, _) in module.instances.items():
        if cell in modules:
            yield from scan_flops(modules, modules[cell], path + (name,))
        elif is_scan_flop(module, name):
            yield (path, name)


def plain_flops(modules, module, path=()):
    for name, (cell, _) in module.instances.items():
        if cell in modules:
            yield from plain_flops(modules, modules[cell], path + (name,))
        elif "CLK" in CELL_PINS[cell] and not cell.startswith("ICG") and not is_scan_flop(module, name):
            yield "/".join(path + (name,))


# SIMULATION

def bench_text(top, clocks, width, cycles):
    lines = ["// Generated by scripts/scan_flush.py", "`timescale 1ns/10ps", "module scan_flush_bench;"]
    connections = []
    for port in top.ports:
        bounds = top.ranges.get(port)
        declared = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if top.directions[port] == "input":
            value = SHIFT_INPUTS.get(port, 0)
            lines.append(f"  reg {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer k;")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    half = SHIFT_PERIOD_NS // 2
    rise = " ".join(f"{clock} = 1;" for clock in clocks)
    fall = " ".join(f"{clock} = 0;" for clock in clocks)
    lines += [
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (k = 0; k < {cycles}; k = k + 1) begin",
        f"      #{half - 1} $display(\"S %0d %b\", k, {SCAN_OUT});",
        f"      {SCAN_IN} = pattern[k];",
        f"      #1 {rise}",
        f"      #{half} {fall}",
        "    end",
        '    $display("DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run_tool(command, work, timeout, log_name):
    tool = shutil.which(command[0])
    if tool is None:
        raise CheckError(f"{command[0]} is not installed")
    log = work / log_name
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}\n{tail}")
    return result.stdout


# Width warnings mean a port is wired to the wrong number of bits, so they stop the run
def check_compile_log(text, log):
    for line in text.splitlines():
        if re.search(r"error|[Pp]adding|expects \d+ bits|Unable to|Unknown module", line):
            raise CheckError(f"iverilog: {line.strip()} (see {log})")


def compile_bench(work, bench, netlists, models, timeout):
    command = ["iverilog", "-g2012", "-o", "bench.vvp", "-s", bench.stem,
               str(bench)] + [str(Path(p).resolve()) for p in netlists] + [str(p.resolve()) for p in models]
    started = time.time()
    text = run_tool(command, work, timeout, "compile.log")
    check_compile_log(text, work / "compile.log")
    return time.time() - started


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Flush a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+", help="the top netlist first, then the netlists of its blocks")
    parser.add_argument("--top", help="top module, by default the one that no other instantiates")
    parser.add_argument("--work", default=str(ROOT / "build/scan_flush"), help="folder for the bench and logs")
    parser.add_argument("--cells", default=str(CELL_MODELS), help="folder of the ASAP7 cell models")
    parser.add_argument("--model", action="append", help="simulation model of a macro (repeatable)")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    try:
        failures = flush(args)
    except CheckError as error:
        print(f"FAIL {error}")
        failures = 1
    print(f"run time {time.time() - started:.0f} s")
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


def flush(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    modules = read_netlists(args.netlists)
    top = top_module(modules, args.top)
    pins, models = cell_library(modules, args.cells, args.model or MEMORY_MODELS, work / "cells.v")
    connect(modules, pins)
    failures = 0

    # CHAINS
    for port in (SCAN_IN, SCAN_OUT):
        if port not in top.directions:
            raise CheckError(f"{top.name} has no port {port}")
    width = len(top.bits(SCAN_OUT))
    if len(top.bits(SCAN_IN)) != width:
        raise CheckError(f"{SCAN_IN} and {SCAN_OUT} differ in width")
    tracer = Tracer(modules)
    chains = []
    for index in range(width):
        what = f"chain {index}"
        try:
            start, stages, inverted = tracer.chain(top, top.find(top.bits(SCAN_OUT)[width - 1 - index]), what)
        except CheckError as error:
            print(f"FAIL {error}")
            failures += 1
            chains.append(None)
            continue
        expected = top.find(top.bits(SCAN_IN)[width - 1 - index])
        if start != expected:
            print(f"FAIL chain {index}: starts at {format_bit(start)}, not {SCAN_IN}[{index}]")
            failures += 1
            chains.append(None)
            continue
        chains.append((stages, inverted))

    # CLOCK DOMAINS
    domains = {}
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        found = {}
        try:
            for path, flop in chain[0]:
                found.setdefault(tracer.flop_clock(top, path, flop), []).append("/".join(path + (flop,)))
        except CheckError as error:
            print(f"FAIL chain {index}: {error}")
            failures += 1
            chains[index] = None
            continue
        domains[index] = found

    # COVERAGE
    everything = list(scan_flops(modules, top))
    placed = {}
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        for stage in chain[0]:
            placed.setdefault(stage, []).append(index)
    missing = [stage for stage in everything if stage not in placed]
    doubled = [stage for stage, where in placed.items() if len(where) > 1]
    traced_all = all(chain is not None for chain in chains)
    if missing and traced_all:
        names = ", ".join("/".join(p + (f,)) for p, f in missing[:10])
        print(f"FAIL coverage: {len(missing)} of {len(everything)} scan flops on no chain: {names}")
        failures += 1
    elif missing:
        print(f"FAIL coverage: {len(missing)} of {len(everything)} scan flops on no chain traced")
        failures += 1
    else:
        print(f"PASS coverage: all {len(everything)} scan flops on chains")
    plain = sorted(plain_flops(modules, top))
    if plain:
        print(f"INFO {len(plain)} flops without a scan input: {', '.join(plain[:8])}{', ...' if len(plain) > 8 else ''}")
    if doubled:
        names = ", ".join("/".join(p + (f,)) for p, f in doubled[:10])
        print(f"FAIL coverage: {len(doubled)} scan flops on more than one chain: {names}")
        failures += 1

    # SIMULATION
    traced = [(i, c) for i, c in enumerate(chains) if c is not None]
    if not traced:
        raise CheckError("no chain could be traced")
    clocks = sorted({clock for found in domains.values() for clock in found})
    for clock in clocks:
        if top.directions.get(clock) != "input" or clock in top.ranges:
            raise CheckError(f"clock {clock} is not a scalar input of {top.name}")
    lengths = {i: len(c[0]) for i, c in traced}
    cycles = max(2 * length + EXTRA_BITS for length in lengths.values())
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    (work / "pattern.mem").write_text(
        "\n".join("".join(str(patterns[i][k]) for i in reversed(range(width))) for k in range(cycles)) + "\n")
    bench = work / "scan_flush_bench.v"
    bench.write_text(bench_text(top, clocks, width, cycles))

    compile_time = compile_bench(work, bench, args.netlists, models, args.timeout)
    started = time.time()
    output = run_tool(["vvp", "-n", "bench.vvp"], work, args.timeout, "simulation.log")
    simulation_time = time.time() - started
    samples = {}
    for line in output.splitlines():
        match = re.fullmatch(r"S (\d+) ([01xzXZ]+)", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
    if "DONE" not in output.split() or len(samples) != cycles:
        raise CheckError(f"simulation stopped after {len(samples)} of {cycles} cycles, see {work / 'simulation.log'}")
    print(f"simulated {cycles} shift cycles: compile {compile_time:.0f} s, run {simulation_time:.0f} s")

    # COMPARE
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        stages, inverted = chain
        length = len(stages)
        compared = length + EXTRA_BITS
        mismatches = []
        for k in range(compared):
            seen = samples[length + k][width - 1 - index]
            expected = str(patterns[index][k] ^ inverted)
            if seen != expected:
                mismatches.append((k, seen, expected))
        clock_names = sorted(domains[index])
        problems = []
        if mismatches:
            k, seen, expected = mismatches[0]
            problems.append(f"{len(mismatches)} of {compared} bits wrong, first bit {k} is {seen} for {expected}")
        if len(clock_names) != 1:
            problems.append("clocks " + ", ".join(f"{c} ({len(domains[index][c])} flops)" for c in clock_names))
        if length > args.max_length:
            problems.append(f"longer than {args.max_length}")
        if length == 0:
            problems.append("no flops")
        parity = "inverting" if inverted else "non-inverting"
        summary = f"chain {index}: {length} flops, {parity}, clock {'/'.join(clock_names) or 'none'}"
        if problems:
            print(f"FAIL {summary}, {'; '.join(problems)}")
            failures += 1
        else:
            print(f"PASS {summary}, {compared} bits match")
    return failures


if __name__ == "__main__":
    sys.exit(main())
