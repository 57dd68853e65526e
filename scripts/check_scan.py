#!/usr/bin/env python3
"""Trace and shift every scan chain of a gate-level netlist."""

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from asap7_cell_models import read_cells  # noqa: E402
from check_spares import FLOP_TIED_PINS, TIE_CELL, TIE_OUTPUTS, read_spare_list  # noqa: E402

STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")

# With scan_en high a scan flop ignores D and a clock gate ignores ENA, so the cone leaves them open.
# A cell that does not see scan_en high then turns X and its chain fails.
IGNORED_IN_SHIFT = ((SCAN_FLOP, "D"), (CLOCK_GATE, "ENA"))

# Comments and attributes come out as tokens that start with / or (*, and are dropped
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S",
                   re.S)

SHIFT_PERIOD_NS = 10
EXTRA_BITS = 64

# A flop on a gated clock sees its edge a few delta cycles after a flop on clk. The cell
# wrappers delay Q and QN by this much, so that no bit can pass two flops on one edge.
OUTPUT_DELAY_PS = 100


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "(*"))]


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(\w+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b")
                       for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + bit for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            position = read_module(tokens, position + 1, modules)
    return modules


def read_module(tokens, position, modules):
    module = Module(tokens[position])
    modules[module.name] = module
    position += 1

    # Header
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        statement = []
        while tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
        position += 1
        read_statement(module, statement)
    return position + 1


def read_range(statement, index):
    if index < len(statement) and statement[index] == "[":
        close = statement.index("]", index)
        msb, lsb = int(statement[index + 1]), int(statement[close - 1])
        return (msb, lsb), close + 1
    return None, index


def read_statement(module, statement):
    if not statement:
        return
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire", "reg"):
        index = 1
        while index < len(statement) and statement[index] in ("wire", "reg", "logic", "signed"):
            index += 1
        span, index = read_range(statement, index)
        for name in statement[index:]:
            if name == ",":
                continue
            if span is not None or name not in module.ranges:
                module.ranges[name] = span
            if keyword != "wire" and keyword != "reg":
                module.directions[name] = keyword
    elif keyword == "assign":
        equal = statement.index("=")
        module.assigns.append((statement[1:equal], statement[equal + 1:]))
    elif keyword in ("supply0", "supply1", "tri", "parameter", "localparam", "specify"):
        return
    else:
        cell = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            while True:
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        name = statement[index]
        connections = {}
        index += 2
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                while not (statement[end] == ")" and depth == 0):
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                    end += 1
                connections[pin] = statement[start:end]
                index = end + 1
            else:
                index += 1
        module.instances.append((cell, name, connections))


def bits_of(module, expression):
    """Bit names of an expression, most significant first."""
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
        elif token[0].isdigit() and "'" in token:
            bits.extend(constant_bits(token))
            index += 1
        elif index + 1 < len(expression) and expression[index + 1] == "[":
            close = expression.index("]", index)
            inside = expression[index + 2:close]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(f"{token}[{inside[0]}]")
            index = close + 1
        else:
            span = module.ranges.get(token)
            if span is None:
                bits.append(token)
            else:
                msb, lsb = span
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
            index += 1
    return bits


def port_bits(module, port):
    return bits_of(module, [port])


# Connectivity

class Design:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.drivers = {}
        self.every_driver = {}
        self.pins = {}
        for module in modules.values():
            self.index(module)

    def base(self, cell):
        match = STD_CELL.match(cell)
        return match.group(1) if match else None

    def directions(self, cell):
        if cell in self.modules:
            return self.modules[cell].directions
        base = self.base(cell)
        if base is not None and base in self.cell_pins:
            return self.cell_pins[base]
        if cell in self.cell_pins:
            return self.cell_pins[cell]
        return None

    def index(self, module):
        drivers = {}
        every_driver = {}
        pins = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in port_bits(module, port):
                    drivers[bit] = ("port", bit)
                    every_driver.setdefault(bit, []).append(drivers[bit])
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                drivers[target] = ("assign", source)
                every_driver.setdefault(target, []).append(drivers[target])
        for cell, name, connections in module.instances:
            directions = self.directions(cell)
            if directions is None:
                sys.exit(f"error: no model for cell {cell} ({module.name}/{name})")
            pins[name] = (cell, {})
            for pin, expression in connections.items():
                bits = bits_of(module, expression)
                pins[name][1][pin] = bits
                if directions.get(pin) == "output":
                    for offset, bit in enumerate(bits):
                        drivers[bit] = ("cell", name, pin, offset)
                        every_driver.setdefault(bit, []).append(drivers[bit])
        self.drivers[module.name] = drivers
        self.every_driver[module.name] = every_driver
        self.pins[module.name] = pins

    def pin_bit(self, module_name, instance, pin, offset=0):
        bits = self.pins[module_name][instance][1].get(pin, [])
        return bits[offset] if offset < len(bits) else None

    def flops(self, module_name, prefix=""):
        """Every clocked storage cell of the hierarchy below module_name."""
        found = []
        for name, (cell, _) in self.pins[module_name].items():
            if cell in self.modules:
                found.extend(self.flops(cell, prefix + name + "/"))
            else:
                base = self.base(cell) or cell
                if SCAN_FLOP.match(base) or PLAIN_FLOP.match(base):
                    found.append((prefix + name, base))
        return found

    def trace_buffers(self, module_name, bit):
        """Follow a net back through buffers and inverters, to a port or another driver."""
        inversions = 0
        for _ in range(10000):
            if bit is None or bit.startswith("const"):
                return ("constant", bit), inversions
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                return ("undriven", bit), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, offset = driver
            cell = self.pins[module_name][instance][0]
            base = self.base(cell) or cell
            if BUFFER.match(base) or INVERTER.match(base):
                inversions += 1 if INVERTER.match(base) else 0
                bit = self.pin_bit(module_name, instance, "A")
                continue
            return ("cell", instance, pin, offset, cell), inversions
        return ("loop", bit), inversions

    def trace_chain(self, module_name, bit, memo):
        """Walk a chain back from a net to an input port of module_name.

        Returns the flops passed, last first, the inversions on the way, and the end."""
        key = (module_name, bit)
        if key in memo:
            return memo[key]
        chain = []
        inversions = 0
        seen = set()
        while True:
            end, inverted = self.trace_buffers(module_name, bit)
            inversions += inverted
            if end[0] != "cell":
                break
            _, instance, pin, offset, cell = end
            base = self.base(cell) or cell
            if cell in self.modules:
                inner, inner_inversions, inner_end = self.trace_chain(
                    cell, port_bits(self.modules[cell], pin)[offset], memo)
                chain.extend(instance + "/" + flop for flop in inner)
                inversions += inner_inversions
                if inner_end[0] != "port":
                    end = (inner_end[0], instance + "/" + inner_end[1])
                    break
                inner_port, inner_offset = split_bit(self.modules[cell], inner_end[1])
                bit = self.pin_bit(module_name, instance, inner_port, inner_offset)
                continue
            if instance in seen:
                end = ("loop", instance)
                break
            seen.add(instance)
            if SCAN_FLOP.match(base):
                chain.append(instance)
                inversions += 1 if pin == "QN" else 0
                bit = self.pin_bit(module_name, instance, "SI")
            elif LATCH.match(base):
                # A lockup latch passes its bit on in the same cycle
                bit = self.pin_bit(module_name, instance, "D")
            else:
                end = ("logic", f"{instance} ({cell}.{pin})")
                break
        memo[key] = (chain, inversions, end)
        return memo[key]

    def shift_cone(self, module_name, bits, memo, kept):
        """Add every cell that bits depend on in shift to kept, and return the input port bits reached."""
        cells = kept.setdefault(module_name, set())
        inputs = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit is None or bit.startswith("const") or bit in seen:
                continue
            seen.add(bit)
            for driver in self.every_driver[module_name].get(bit, []):
                if driver[0] == "port":
                    inputs.add(bit)
                    continue
                if driver[0] == "assign":
                    stack.append(driver[1])
                    continue
                _, instance, pin, offset = driver
                cells.add(instance)
                cell, connections = self.pins[module_name][instance]
                if cell in self.modules:
                    inner = self.modules[cell]
                    key = (cell, port_bits(inner, pin)[offset])
                    if key not in memo:
                        memo[key] = self.shift_cone(cell, [key[1]], memo, kept)
                    for inner_bit in memo[key]:
                        inner_port, inner_offset = split_bit(inner, inner_bit)
                        stack.append(self.pin_bit(module_name, instance, inner_port, inner_offset))
                    continue
                directions = self.directions(cell)
                for name, pin_bits in connections.items():
                    if directions.get(name) != "output" and not ignored_in_shift(self.base(cell) or cell, name):
                        stack.extend(pin_bits)
        return inputs


def describe(end):
    kind = end[0]
    if kind == "port":
        return f"port {end[1]}"
    if kind == "constant":
        return f"constant {end[1][-1]}"
    if kind == "cell":
        return f"{end[1]} ({end[4]}.{end[2]})"
    if kind == "undriven":
        return f"undriven net {end[1]}"
    if kind == "loop":
        return f"a loop at {end[1]}"
    return end[1]


def ignored_in_shift(base, pin):
    return any(kind.match(base) and pin == ignored for kind, ignored in IGNORED_IN_SHIFT)


def write_cone(design, kept, path):
    """Write the modules of kept with their cone cells only."""
    lines = []
    for module_name, cells in kept.items():
        module = design.modules[module_name]
        lines.append(f"module {module_name} ({', '.join(port + ' ' for port in module.ports)});")
        for port in module.ports:
            span = module.ranges.get(port)
            declared = f"[{span[0]}:{span[1]}] " if span else ""
            lines.append(f"  {module.directions[port]} {declared}{port} ;")

        # Nets used by the cone
        expressions = {name: connections for _, name, connections in module.instances}
        used = set()
        connections = []
        for name in sorted(cells):
            cell = design.pins[module_name][name][0]
            base = design.base(cell) or cell
            pins = {pin: expression for pin, expression in expressions[name].items()
                    if not ignored_in_shift(base, pin)}
            connections.append((cell, name, pins))
            for expression in pins.values():
                used.update(token for token in expression if token[0].isalpha() or token[0] in "_\\")
        for left, right in module.assigns:
            used.update(token for token in left + right if token[0].isalpha() or token[0] in "_\\")
        for name in sorted(used - set(module.ports)):
            span = module.ranges.get(name)
            lines.append(f"  wire {f'[{span[0]}:{span[1]}] ' if span else ''}{name} ;")
        for left, right in module.assigns:
            lines.append(f"  assign {' '.join(left)} = {' '.join(right)} ;")

        # OpenROAD can give a cell the name of a net, which Icarus refuses, so such a cell is renamed
        for cell, name, pins in connections:
            instance = name + "_cell" if name in module.ranges else name
            joined = ", ".join(f".{pin}({' '.join(expression)} )" for pin, expression in pins.items())
            lines.append(f"  {cell} {instance} ({joined});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def split_bit(module, bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and module.ranges.get(match.group(1)) is not None:
        name, index = match.group(1), int(match.group(2))
        bits = port_bits(module, name)
        return name, bits.index(bit)
    return bit, 0


def check_enables(design, module_name, scan_enable, errors, spares):
    """Every scan flop's SE and every clock gate's SE must come from the scan enable port."""
    module = design.modules[module_name]
    counted = 0
    for name, (cell, _) in design.pins[module_name].items():
        base = design.base(cell) or cell
        if name in spares.get(module_name, ()):
            continue
        if cell in design.modules:
            pin_names = ([scan_enable] if scan_enable in design.modules[cell].directions else [])
        elif SCAN_FLOP.match(base) or CLOCK_GATE.match(base):
            pin_names = ["SE"]
        else:
            continue
        for pin in pin_names:
            end, inversions = design.trace_buffers(module_name, design.pin_bit(module_name, name, pin))
            counted += 1
            if end != ("port", scan_enable) or inversions % 2:
                errors.append(f"{module.name}/{name}.{pin} comes from {describe(end)} with {inversions} "
                              f"inversions, not from {scan_enable}")
    return counted


def hierarchy_flops(design, module_name, prefix=""):
    """Every flop below module_name as (path, module, instance)."""
    for name, (cell, _) in design.pins[module_name].items():
        if cell in design.modules:
            yield from hierarchy_flops(design, cell, prefix + name + "/")
        else:
            base = design.base(cell) or cell
            if SCAN_FLOP.match(base) or PLAIN_FLOP.match(base):
                yield prefix + name, module_name, name


def untied(design, module_name, instance, pin):
    """What drives a pin instead of a tie cell, or None when a tie cell does."""
    bit = design.pin_bit(module_name, instance, pin)
    for _ in range(100):
        if bit is None:
            return "is unconnected"
        driver = design.drivers[module_name].get(bit)
        if driver is None:
            return f"is on {bit}, which nothing drives"
        if driver[0] != "assign":
            break
        bit = driver[1]
    if driver[0] == "cell":
        cell = design.pins[module_name][driver[1]][0]
        if TIE_CELL.match(design.base(cell) or cell) and driver[2] in TIE_OUTPUTS:
            return None
        return f"is on {bit}, driven by {driver[1]} ({cell}.{driver[2]})"
    return f"is on {bit}, driven by {describe(driver)}"


def spare_flops(design, top, spares, errors):
    """Listed spare flops below top, by path. Each module's spare flops must have CLK, SE, SI and D tied."""
    modules = set()
    stack = [top]
    while stack:
        name = stack.pop()
        if name not in modules:
            modules.add(name)
            stack.extend(cell for cell, _ in design.pins[name].values() if cell in design.modules)
    problems = []
    for module_name, names in sorted(spares.items()):
        if module_name not in modules:
            problems.append(f"the spare list names {module_name}, which is not in the netlists below {top}")
            continue
        missing = sorted(names - set(design.pins[module_name]))
        if missing:
            problems.append(f"{len(missing)} listed spares are not in {module_name}, "
                            f"for example {', '.join(missing[:3])}")
    exempt = []
    checked = set()
    for path, module_name, name in hierarchy_flops(design, top):
        if name not in spares.get(module_name, ()):
            continue
        exempt.append(path)
        if (module_name, name) in checked:
            continue
        checked.add((module_name, name))
        for pin in FLOP_TIED_PINS:
            problem = untied(design, module_name, name, pin)
            if problem:
                problems.append(f"spare flop {module_name}/{name}.{pin} {problem}, not on a tie net")
    errors.extend(problems[:10])
    if len(problems) > 10:
        errors.append(f"{len(problems) - 10} more spare flop errors")
    return set(exempt)


# Shift simulation

def write_bench(path, top, design, clocks, scan_in, scan_out, scan_enable, cycles, pattern_path, trace_path):
    module = design.modules[top]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", f"  localparam int CYCLES = {cycles};"]
    connections = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = abs(span[0] - span[1]) + 1 if span else 1
        declared = f"logic [{span[0]}:{span[1]}] {port}" if span else f"logic {port}"
        direction = module.directions[port]
        if direction == "input" and port not in clocks and port not in (scan_in, scan_enable):
            lines.append(f"  {declared} = '0;")
        else:
            lines.append(f"  {declared};")
        connections.append(f".{port}({port})")
        if port == scan_in:
            lines.append(f"  logic [{width - 1}:0] pattern [0:CYCLES-1];")
    lines.append("  logic shift_clock = 1'b0;")
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
    lines += [
        f"  assign {scan_enable} = 1'b1;",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} shift_clock = ~shift_clock;",
        "",
        "  integer trace;",
        "  initial begin",
        f"    $readmemb(\"{pattern_path}\", pattern);",
        f"    trace = $fopen(\"{trace_path}\", \"w\");",
        f"    {scan_in} = pattern[0];",
        "    for (int cycle = 0; cycle < CYCLES - 1; cycle++) begin",
        "      @(negedge shift_clock);",
        f"      $fdisplay(trace, \"%b\", {scan_out});",
        f"      {scan_in} = pattern[cycle + 1];",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measure(pattern, trace, chain, length, inversion):
    """Compare scan_out with scan_in delayed by the chain's length and inverted as traced."""
    sent = [bits[chain] for bits in pattern]
    seen = [bits[chain] for bits in trace]

    def mismatches(delay, flip):
        wrong = 0
        for cycle in range(delay - 1, len(seen)):
            expected = sent[cycle - delay + 1]
            if flip:
                expected = "1" if expected == "0" else "0"
            if seen[cycle] != expected:
                wrong += 1
        return wrong

    compared = len(seen) - length + 1
    wrong = mismatches(length, inversion) if length > 0 else len(seen)
    if wrong == 0:
        return compared, 0, length, inversion
    for delay in range(1, len(seen) - EXTRA_BITS + 1):
        for flip in (0, 1):
            if mismatches(delay, flip) == 0:
                return compared, wrong, delay, flip
    return compared, wrong, None, None


def shift(design, args, inputs, kit_files, numbers, kept, cycles, build):
    """Shift random bits through one netlist. Returns the pattern, the scan outputs seen and any failure."""
    cell_models, sram_text = kit_files
    os.makedirs(build, exist_ok=True)
    generator = random.Random(1)
    pattern = ["".join(generator.choice("01") for _ in inputs) for _ in range(cycles)]
    pattern_path = os.path.join(build, "pattern.txt")
    trace_path = os.path.join(build, "scan_out.txt")
    with open(pattern_path, "w") as handle:
        # $readmemb puts the leftmost character in the top bit
        handle.write("\n".join(bits[::-1] for bits in pattern) + "\n")

    # The kit models carry only RVT names, which the flavour wrappers cannot reuse, so
    # RVT instances take the LVT wrapper of the same cell.
    sources = args.netlist
    if kept is not None:
        sources = [os.path.join(build, "cone.v")]
        write_cone(design, kept, sources[0])
    simulated = []
    for index, path in enumerate(sources):
        copy = os.path.join(build, f"netlist{index}.v")
        with open(path) as source, open(copy, "w") as target:
            target.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", source.read()))
        simulated.append(copy)
    sram_copy = os.path.join(build, "fakeram7_256x32.v")
    with open(sram_copy, "w") as handle:
        handle.write(re.sub(r"^\s*specify.*?endspecify", "", sram_text, flags=re.S | re.M))
    bench = os.path.join(build, "scan_shift_tb.sv")
    write_bench(bench, args.design, design, args.clock, args.scan_in, args.scan_out, args.scan_enable,
                cycles, pattern_path, trace_path)

    label = f"chain {numbers[0]}: " if len(numbers) == 1 else ""
    binary = os.path.join(build, "scan_shift.vvp")
    compile_log = os.path.join(build, "compile.log")
    run_log = os.path.join(build, "run.log")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, *simulated,
                                 os.path.join(args.build, "cell_flavours.v"), *cell_models, sram_copy],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return pattern, None, f"{label}iverilog failed, see {compile_log}"
    with open(run_log, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            return pattern, None, f"{label}simulation timed out, see {run_log}"
    with open(run_log) as log:
        messages = [line.strip() for line in log if line.startswith(("ERROR", "FATAL"))]
    if result.returncode != 0 or messages or not os.path.exists(trace_path):
        return pattern, None, f"{label}simulation failed, see {run_log} " + " ".join(messages[:5])
    with open(trace_path) as handle:
        trace = [line.strip()[::-1] for line in handle if line.strip()]
    if len(trace) != cycles - 1:
        return pattern, None, f"{label}{len(trace)} cycles in {trace_path}, expected {cycles - 1}"
    return pattern, trace, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level Verilog, repeated for each level of a hierarchy")
    parser.add_argument("--clock", action="append", required=True, help="clock port, repeated")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--synchronizer",
                        help="pattern of the first stage of a synchronizer, which must not end a chain")
    parser.add_argument("--cone", action="store_true",
                        help="simulate only the cells that the scan outputs depend on in shift")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at a time")
    parser.add_argument("--spares", action="append", default=[],
                        help="spare list from check_spares.py, repeated for each level; its flops are exempted")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    started = time.time()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("error: FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog")
    cell_models = [os.path.join(kit, "stdcell", name) for name in sorted(os.listdir(os.path.join(kit, "stdcell")))
                   if name.startswith("asap7sc7p5t_")] + [os.path.join(kit, "stdcell", "empty.v")]
    sram_model = os.path.join(kit, "fakeram7_256x32.v")
    for path in args.netlist + cell_models + [sram_model]:
        if not os.path.isfile(path):
            sys.exit(f"error: missing {path}")
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    # Static trace
    cell_pins = {base: dict((port, direction) for port, direction in ports)
                 for base, ports in read_cells(cell_models).items()}
    with open(sram_model) as handle:
        sram_text = handle.read()
    cell_pins["fakeram7_256x32"] = {name: direction for direction, names in
                                    re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+?)\s*;",
                                               sram_text, re.M) for name in re.split(r"[\s,]+", names) if name}

    modules = read_netlists(args.netlist)
    if args.design not in modules:
        sys.exit(f"error: module {args.design} is not in {' '.join(args.netlist)}")
    design = Design(modules, cell_pins)
    top = modules[args.design]
    for port in (args.scan_in, args.scan_out, args.scan_enable, *args.clock):
        if port not in top.directions:
            sys.exit(f"error: {args.design} has no port {port}")
    inputs = port_bits(top, args.scan_in)[::-1]
    outputs = port_bits(top, args.scan_out)[::-1]
    if len(inputs) != len(outputs):
        sys.exit(f"error: {args.scan_in} has {len(inputs)} bits and {args.scan_out} {len(outputs)}")

    errors = []
    spares = {}
    for path in args.spares:
        try:
            for module_name, names in read_spare_list(path).items():
                spares.setdefault(module_name, set()).update(names)
        except (OSError, ValueError) as error:
            errors.append(f"spare list: {error}")
    exempt = spare_flops(design, args.design, spares, errors)

    memo = {}
    chains = []
    for chain, (first, last) in enumerate(zip(inputs, outputs)):
        flops, inversions, end = design.trace_chain(args.design, last, memo)
        if end != ("port", first):
            errors.append(f"chain {chain}: {last} traces back through {len(flops)} flops to {describe(end)}, "
                          f"not to {first}")
        chains.append((flops, inversions))

    placed = {}
    for chain, (flops, _) in enumerate(chains):
        for flop in flops:
            if flop in placed:
                errors.append(f"{flop} is on chains {placed[flop]} and {chain}")
            placed[flop] = chain
    every_flop = [(name, cell) for name, cell in design.flops(args.design) if name not in exempt]
    orphans = [f"{name} ({cell})" for name, cell in every_flop if name not in placed]
    if orphans:
        errors.append(f"{len(orphans)} flops on no chain, for example {', '.join(orphans[:5])}")

    # Chain ends at the synchronizers
    if args.synchronizer:
        first_stage = re.compile(args.synchronizer)
        stages = [name for name, _ in every_flop if first_stage.search(name)]
        if not stages:
            errors.append(f"no flop matches {args.synchronizer}")
        for name in stages:
            if name not in placed:
                continue
            chain = placed[name]
            flops = chains[chain][0]
            index = flops.index(name)
            after = flops[index - 1] if index else outputs[chain]
            print(f"{name}: chain {chain}, stage {len(flops) - index} of {len(flops)}, followed by {after}")
            if index == 0:
                errors.append(f"chain {chain} ends on the synchronizer first stage {name}")

    enables = 0
    enable_errors = []
    checked = set()
    stack = [args.design]
    while stack:
        name = stack.pop()
        if name in checked:
            continue
        checked.add(name)
        enables += check_enables(design, name, args.scan_enable, enable_errors, spares)
        stack.extend(cell for cell, _ in design.pins[name].values() if cell in design.modules)
    errors.extend(enable_errors[:10])
    if len(enable_errors) > 10:
        errors.append(f"{len(enable_errors) - 10} more scan enable errors")

    print(f"{args.design}: {len(every_flop)} flops, {len(placed)} on {len(chains)} chains, "
          f"{enables} scan enable pins checked, {len(exempt)} listed spare flops exempted")

    # Shift simulation
    kit_files = (cell_models, sram_text)
    subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "asap7_cell_models.py"),
                    *cell_models, "--output-delay", str(OUTPUT_DELAY_PS),
                    "--output", os.path.join(args.build, "cell_flavours.v")], check=True)
    if args.cone:
        # A run per chain, on its own cone and for its own length, which is far quicker than
        # shifting every chain for the length of the longest.
        runs = []
        for chain, (flops, _) in enumerate(chains):
            kept = {}
            design.shift_cone(args.design, [outputs[chain]], {}, kept)
            runs.append(([chain], kept, 2 * len(flops) + EXTRA_BITS + 2, os.path.join(args.build, f"chain{chain}")))
        print(f"shifted: each chain alone, on the cells that its {args.scan_out} bit depends on in shift, with D of "
              f"scan flops and ENA of clock gates left open. Random bits (seed 1) go into every {args.scan_in} bit "
              f"for twice the chain length plus {EXTRA_BITS + 2} cycles, at {1000 // SHIFT_PERIOD_NS} MHz on "
              f"{', '.join(args.clock)} with {args.scan_enable} high, and every bit that leaves the chain after "
              f"its traced length is compared.")
    else:
        longest = max([len(flops) for flops, _ in chains] + [1])
        runs = [(list(range(len(chains))), None, longest + EXTRA_BITS + longest + 2, args.build)]
        print(f"shifted: every chain at once with the whole netlist, {runs[0][2]} cycles of random bits (seed 1) "
              f"at {1000 // SHIFT_PERIOD_NS} MHz on {', '.join(args.clock)} with {args.scan_enable} high, and every "
              f"bit that leaves a chain after its traced length is compared.")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: shift(design, args, inputs, kit_files, *run), runs))

    if args.cone:
        print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'cells':>6} {'cycles':>6} {'compared':>8}  result")
    else:
        print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'compared':>8}  result")
    for (numbers, kept, cycles, _), (pattern, trace, failure) in zip(runs, results):
        if failure:
            errors.append(failure)
            continue
        for chain in numbers:
            flops, inversions = chains[chain]
            compared, wrong, delay, flip = measure(pattern, trace, chain, len(flops), inversions % 2)
            if wrong == 0:
                result = "ok"
            elif delay is None:
                result = f"FAIL, {wrong} bits wrong and no delay matches"
            else:
                result = f"FAIL, {wrong} bits wrong, the pattern comes out after {delay} cycles" + \
                         (" inverted" if flip else "")
            if wrong:
                errors.append(f"chain {chain}: shift simulation does not match the traced chain")
            if args.cone:
                cells = sum(len(names) for names in kept.values())
                print(f"{chain:>5} {len(flops):>6} {inversions:>10} {cells:>6} {cycles:>6} {compared:>8}  {result}")
            else:
                print(f"{chain:>5} {len(flops):>6} {inversions:>10} {compared:>8}  {result}")

    longest = max(range(len(chains)), key=lambda chain: len(chains[chain][0]))
    print(f"longest chain: {longest} with {len(chains[longest][0])} flops, {len(chains[longest][0])} shift cycles "
          f"a pattern")
    print(f"{time.time() - started:.0f} s")
    for error in errors:
        print("FAIL " + error)
    print("check_scan: " + ("FAIL" if errors else "PASS"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
