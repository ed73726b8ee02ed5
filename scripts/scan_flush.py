#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

FLUSH_PREFIX = "0011" * 4   # every flop sees both values and both transitions
TAIL_CYCLES = 128           # random bits beyond the longest chain, so only one latency fits
PATTERN_SEED = 2024

BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)\b")


class FlushError(Exception):
    pass


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    text = strip_comments(text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise FlushError(f"cannot read netlist text {skipped.strip()[:60]!r}")
        tokens.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise FlushError(f"cannot read netlist text {text[position:].strip()[:60]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # names in declaration order
        self.direction = {}    # name -> input, output or inout
        self.range = {}        # name -> (msb, lsb), or None for a scalar
        self.instances = []    # (cell, instance, {pin: expression tokens})
        self.assigns = []      # (left tokens, right tokens)

    def bits(self, name):
        bounds = self.range.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_statement(tokens, start):
    end = start
    depth = 0
    while end < len(tokens):
        if tokens[end] in "({":
            depth += 1
        elif tokens[end] in ")}":
            depth -= 1
        elif tokens[end] == ";" and depth == 0:
            return tokens[start:end], end + 1
        end += 1
    raise FlushError("netlist ends inside a statement")


def parse_declaration(module, statement):
    kind = statement[0]
    bounds = None
    rest = statement[1:]
    if rest and rest[0] in ("wire", "reg"):
        rest = rest[1:]
    if rest and rest[0] == "[":
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
            raise FlushError(f"cannot read range in {' '.join(statement)}")
        bounds = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        module.range[name] = bounds
        if kind != "wire":
            module.direction[name] = kind


def parse_connections(statement, start):
    if statement[start] != "(":
        raise FlushError(f"cannot read instance {' '.join(statement[:4])}")
    pins = {}
    index = start + 1
    while index < len(statement) and statement[index] != ")":
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            raise FlushError(f"instance {statement[1]}: only named connections are read")
        pin = statement[index + 1]
        depth = 1
        end = index + 3
        while depth:
            if statement[end] in "({":
                depth += 1
            elif statement[end] in ")}":
                depth -= 1
            end += 1
        pins[pin] = statement[index + 3:end - 1]
        index = end
    return pins


def parse_netlist(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(Path(path).read_text())
        index = 0
        module = None
        while index < len(tokens):
            token = tokens[index]
            if token == "endmodule":
                modules[module.name] = module
                module = None
                index += 1
                continue
            statement, index = read_statement(tokens, index)
            if token == "module":
                module = Module(statement[1])
                module.ports = [name for name in statement[2:] if name not in "(),"]
            elif module is None:
                raise FlushError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            elif token in ("input", "output", "inout", "wire"):
                parse_declaration(module, statement)
            elif token == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            else:
                if len(statement) < 3 or not (statement[1].startswith("\\") or re.match(r"\w", statement[1])):
                    raise FlushError(f"{path}: cannot read {' '.join(statement[:6])}")
                module.instances.append((statement[0], statement[1], parse_connections(statement, 2)))
    return modules


# Bit names of a connection, most significant first, and constants as 1'b0 and 1'b1
def expression_bits(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
                continue
            depth += token in "{["
            depth -= token in "}]"
            part.append(token)
        return bits + expression_bits(module, part)
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
        return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise FlushError(f"cannot read connection {' '.join(tokens)}")


# CELL PINS
# Output and input pins of every cell model, under its name without the Vt suffix
def read_cell_pins(model_files):
    cells = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule", text, re.S):
            outputs = set()
            inputs = set()
            for kind, names in re.findall(r"\b(output|input)\b([^;]*);", match.group(3)):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name in ("reg", "wire"):
                        continue
                    (outputs if kind == "output" else inputs).add(name)
            cells[VT_SUFFIX.sub("", match.group(1))] = (outputs, inputs)
    return cells


def cell_kind(cell):
    return VT_SUFFIX.sub("", cell)


# FLATTENING
class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = []   # (cell, instance path, {pin: net})

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def flatten(modules, cells, flat, module, prefix, port_nets):
    def net_of(bit):
        if bit.startswith("1'b"):
            return bit
        return port_nets.get(bit, prefix + bit)

    for left, right in module.assigns:
        left_bits = expression_bits(module, left)
        right_bits = expression_bits(module, right)
        if len(left_bits) != len(right_bits):
            raise FlushError(f"{module.name}: assign of unequal widths")
        for target, source in zip(left_bits, right_bits):
            flat.join(net_of(source), net_of(target))

    for cell, instance, pins in module.instances:
        path = prefix + instance.lstrip("\\")
        if cell in modules:
            child = modules[cell]
            child_ports = {}
            for pin, tokens in pins.items():
                child_bits = child.bits(pin)
                parent_bits = expression_bits(module, tokens)
                if parent_bits and len(parent_bits) != len(child_bits):
                    raise FlushError(f"{path}: pin {pin} has {len(parent_bits)} bits, port has {len(child_bits)}")
                for child_bit, parent_bit in zip(child_bits, parent_bits):
                    child_ports[child_bit] = net_of(parent_bit)
            flatten(modules, cells, flat, child, path + "/", child_ports)
            continue
        if cell_kind(cell) not in cells:
            raise FlushError(f"{path}: no model for cell {cell}")
        connected = {}
        for pin, tokens in pins.items():
            bits = expression_bits(module, tokens)
            if len(bits) == 1:
                connected[pin] = net_of(bits[0])
                continue

            # Bus pins of a macro, most significant bit first
            for index, bit in enumerate(bits):
                connected[f"{pin}[{len(bits) - 1 - index}]"] = net_of(bit)
        flat.cells.append((cell, path, connected))


# CHAIN TRACING
class Graph:
    def __init__(self, flat, cells, scan_out_bits):
        self.loads = {}
        self.flops = []
        self.kind = {}
        self.output_net = {}
        for cell, path, pins in flat.cells:
            outputs, _ = cells[cell_kind(cell)]
            self.kind[path] = cell_kind(cell)
            if {"SI", "SE"} <= cells[cell_kind(cell)][1]:
                self.flops.append(path)
            for pin, net in pins.items():
                net = flat.find(net)
                if pin.split("[")[0] in outputs:
                    self.output_net.setdefault(path, {})[pin] = net
                else:
                    self.loads.setdefault(net, []).append((path, pin))
        self.flop_set = set(self.flops)
        self.port_of = {}
        for bit in scan_out_bits:
            self.port_of.setdefault(flat.find(bit), []).append(bit)

    # Scan inputs and scan-out ports that a net reaches through buffers and inverters
    def scan_targets(self, net):
        targets = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                targets.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind[instance]
                output = self.output_net.get(instance, {}).get("Y")
                if pin == "SI" and instance in self.flop_set:
                    targets.append(("flop", instance, inversions))
                elif pin == "A" and output and (BUFFER_CELL.match(kind) or INVERTER_CELL.match(kind)):
                    stack.append((output, inversions + bool(INVERTER_CELL.match(kind))))
        return targets

    def trace(self, flat, scan_in_bit, scan_out_bit):
        net = flat.find(scan_in_bit)
        flops = []
        visited = set()
        inversions = 0
        while True:
            targets = self.scan_targets(net)
            if len(targets) != 1:
                where = f"after flop {flops[-1]}" if flops else f"at {scan_in_bit}"
                if not targets:
                    return flops, inversions, f"chain ends {where}: no scan input or {scan_out_bit} is reached"
                names = ", ".join(target[1] for target in targets[:4])
                return flops, inversions, f"chain forks {where}: reaches {names}"
            kind, name, steps = targets[0]
            inversions += steps
            if kind == "port":
                if name != scan_out_bit:
                    return flops, inversions, f"chain from {scan_in_bit} leaves on {name}, expected {scan_out_bit}"
                return flops, inversions, None
            if name in visited:
                return flops, inversions, f"chain loops back to {name}"
            visited.add(name)
            flops.append(name)
            outputs = self.output_net.get(name, {})
            if "QN" in outputs:
                net = outputs["QN"]
                inversions += 1
            elif "Q" in outputs:
                net = outputs["Q"]
            else:
                return flops, inversions, f"flop {name} drives no output"


# SIMULATION
# FLOP OUTPUT DELAY
# The kit's models have no delay, and their flops are primitives whose output changes in
# the same step as the clock edge. A flop whose clock passes more zero-delay gates than
# the flop before it on the chain then sees the new bit in the same shift, a race that a
# real clock-to-output delay rules out. Every flop and latch (a cell with a CLK input
# that is not a clock gate) is therefore simulated through a wrapper that gives its
# outputs FLOP_OUTPUT_DELAY_NS; clock buffers and gates keep no delay.
FLOP_OUTPUT_DELAY_NS = 0.02


def delay_flop_outputs(text, cells):
    wrappers = ["", "`timescale 1ns/1ps"]
    for kind, (outputs, inputs) in sorted(cells.items()):
        if "CLK" not in inputs or kind.startswith("ICG") or not outputs:
            continue
        model = f"{kind}_ASAP7_75t_R"
        pattern = re.compile(rf"\b{model}(?=\s+[\\A-Za-z_])")
        if not pattern.search(text):
            continue
        wrapper = f"{kind}_flush_delay"
        text = pattern.sub(wrapper, text)
        ports = sorted(outputs) + sorted(inputs)
        wrappers.append(f"module {wrapper} ({', '.join(ports)});")
        wrappers += [f"  output {name};" for name in sorted(outputs)]
        wrappers += [f"  input {name};" for name in sorted(inputs)]
        wrappers += [f"  wire {name}_cell;" for name in sorted(outputs)]
        connections = [f".{name}({name}_cell)" for name in sorted(outputs)]
        connections += [f".{name}({name})" for name in sorted(inputs)]
        wrappers.append(f"  {model} flop ({', '.join(connections)});")
        wrappers += [f"  assign #{FLOP_OUTPUT_DELAY_NS} {name} = {name}_cell;" for name in sorted(outputs)]
        wrappers.append("endmodule")
    if len(wrappers) == 2:
        raise FlushError("no flop model found in the netlist")
    return text, "\n".join(wrappers) + "\n"


def write_bench(path, module, clocks, scan_enable, scan_in, scan_out, holds, pattern_file, cycles, period_ns):
    lines = ["`timescale 1ns/1ps", "module scan_flush_bench;"]
    connections = []
    for port in module.ports:
        bounds = module.range.get(port)
        width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        kind = "wire" if module.direction[port] == "output" else "reg"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f"    .{port}({port})")
    bounds = module.range[scan_in]
    lines.append(f"  reg [{bounds[0]}:{bounds[1]}] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("  initial begin")
    for port in module.ports:
        if module.direction[port] != "input" or port == scan_in:
            continue
        if port in clocks:
            value = "0"
        elif port == scan_enable:
            value = "1"
        else:
            value = holds.get(port, "0")
        lines.append(f"    {port} = {value};")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      {scan_in} = pattern[cycle];")
    lines.append(f"      #{period_ns / 2};")
    lines.append(f'      $display("OUT %0d %b", cycle, {scan_out});')
    lines.append("      " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append(f"      #{period_ns / 2};")
    lines.append("      " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines.append("    end")
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        raise FlushError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


# Smallest delay and inversion with which the output repeats the input
def measured_latency(inputs, outputs, limit):
    for delay in range(limit + 1):
        for inverted in (0, 1):
            if all(outputs[cycle] == str(inputs[cycle - delay] ^ inverted) for cycle in range(delay, len(outputs))):
                return delay, inverted
    return None


def write_netlist_from_odb(odb, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], work / "write_netlist.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="database to write the top netlist from")
    parser.add_argument("--netlist", action="append", default=[],
                        help="Verilog netlist with the scan chains stitched, or of a hardened block in it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the bench, netlist copy and logs")
    parser.add_argument("--clock", action="append", default=None, help="clock port, pulsed at every shift")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--extra-model", action="append", default=[], help="model of a macro in the netlist")
    parser.add_argument("--period-ns", type=float, default=10.0)
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk"]
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        # Netlist and models
        netlists = []
        if arguments.odb:
            if not Path(arguments.odb).is_file():
                raise FlushError(f"no database {arguments.odb}")
            netlists.append(work / f"{arguments.top}.v")
            write_netlist_from_odb(Path(arguments.odb).resolve(), netlists[0], work)
        netlists += [Path(path).resolve() for path in arguments.netlist]
        if not netlists:
            raise FlushError("no --odb or --netlist given")
        for path in netlists:
            if not path.is_file():
                raise FlushError(f"no netlist {path}")
        models = sorted(Path(arguments.models).glob("asap7sc7p5t_*.v")) + [Path(arguments.models) / "empty.v"]
        if len(models) < 2 or not all(path.is_file() for path in models):
            raise FlushError(f"no cell models in {arguments.models}")
        extra_models = [Path(path).resolve() for path in arguments.extra_model]
        cells = read_cell_pins(models + extra_models)
        holds = dict(hold.split("=", 1) for hold in arguments.hold)

        modules = parse_netlist(netlists)
        if arguments.top not in modules:
            raise FlushError(f"no module {arguments.top} in the netlist")
        top = modules[arguments.top]
        for port in [arguments.scan_enable, arguments.scan_in, arguments.scan_out] + clocks:
            if port not in top.direction:
                raise FlushError(f"{arguments.top} has no port {port}")

        # Chains from the netlist
        flat = Flat()
        flatten(modules, cells, flat, top, "", {})
        scan_in_bits = list(reversed(top.bits(arguments.scan_in)))
        scan_out_bits = list(reversed(top.bits(arguments.scan_out)))
        if len(scan_in_bits) != len(scan_out_bits):
            raise FlushError(f"{len(scan_in_bits)} scan inputs and {len(scan_out_bits)} scan outputs")
        graph = Graph(flat, cells, scan_out_bits)
        chains = []
        on_chain = set()
        for scan_in_bit, scan_out_bit in zip(scan_in_bits, scan_out_bits):
            flops, inversions, problem = graph.trace(flat, scan_in_bit, scan_out_bit)
            on_chain.update(flops)
            chains.append((scan_in_bit, scan_out_bit, flops, inversions % 2, problem))
        print(f"{arguments.top}: {len(graph.flops)} scan flops, {len(chains)} chains")

        # Shift simulation
        # The run follows the longest traced chain. A chain passes only at exactly its traced
        # length, so a cut or joined chain fails whether or not its real latency is in reach.
        longest = max(len(chain[2]) for chain in chains)
        cycles = longest + len(FLUSH_PREFIX) + TAIL_CYCLES
        generator = random.Random(PATTERN_SEED)
        patterns = []
        for _ in chains:
            bits = [int(bit) for bit in FLUSH_PREFIX]
            bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
            patterns.append(bits)
        pattern_file = work / "pattern.mem"
        pattern_file.write_text("".join(
            "".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n"
            for cycle in range(cycles)))

        simulated = work / "netlist_models.v"
        text = "\n".join(path.read_text() for path in netlists)
        text = re.sub(r"(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
        text, wrappers = delay_flop_outputs(text, cells)
        simulated.write_text(text + wrappers)
        bench = work / "scan_flush_bench.v"
        write_bench(bench, top, clocks, arguments.scan_enable, arguments.scan_in, arguments.scan_out,
                    holds, pattern_file, cycles, arguments.period_ns)
        executable = work / "scan_flush.vvp"
        run(["iverilog", "-g2012", "-o", str(executable), "-s", "scan_flush_bench", str(bench), str(simulated)]
            + [str(path) for path in models + extra_models], work / "compile.log")
        start = time.monotonic()
        run(["vvp", "-n", str(executable)], work / "simulate.log")
        elapsed = time.monotonic() - start

        outputs = {}
        finished = False
        for line in (work / "simulate.log").read_text().splitlines():
            if line.startswith("OUT "):
                _, cycle, bits = line.split()
                outputs[int(cycle)] = bits
            elif line == "DONE":
                finished = True
        if not finished or len(outputs) != cycles:
            raise FlushError(f"simulation stopped after {len(outputs)} of {cycles} cycles, see {work / 'simulate.log'}")
        print(f"{cycles} shift cycles simulated in {elapsed:.0f} s")

        # Verdict by chain
        failures = 0
        for index, (scan_in_bit, scan_out_bit, flops, parity, problem) in enumerate(chains):
            column = [outputs[cycle][len(chains) - 1 - index].lower() for cycle in range(cycles)]
            found = measured_latency(patterns[index], column, cycles - TAIL_CYCLES)
            polarity = "inverted" if parity else "not inverted"
            seen = f"pattern not seen within {cycles - TAIL_CYCLES} cycles" if found is None else \
                f"pattern out after {found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
            if problem is None:
                expected = f"{len(flops)} flops, {polarity}"
                good = found == (len(flops), parity)
            else:
                expected = problem
                good = False
            print(f"chain {index}: {scan_in_bit} to {scan_out_bit}: {expected}; {seen}: {'PASS' if good else 'FAIL'}")
            failures += not good
        missing = len(graph.flops) - len(on_chain)
        if missing:
            print(f"{missing} scan flops are on no chain: FAIL")
            failures += 1
    except FlushError as error:
        print(f"scan flush: {error}")
        print("SCAN FLUSH FAIL")
        return 1
    except (OSError, subprocess.TimeoutExpired, ValueError, IndexError, KeyError) as error:
        print(f"scan flush: {type(error).__name__}: {error}")
        print("SCAN FLUSH FAIL")
        return 1

    print("SCAN FLUSH PASS" if failures == 0 else "SCAN FLUSH FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
