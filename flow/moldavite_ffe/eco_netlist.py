import gzip
import json
import os
import re
import subprocess
import sys

import numpy

# NETLISTS OF A FUNCTIONAL ECO
# Reads the start database and the resynthesized netlist, flattened by Yosys to JSON,
# into one form: cells with their pins' directions and nets, and ports. Names use '.'
# for every level, so that a register has the same name in both.

SIGNATURE_WORDS = 256
CONSTANT_PORTS = ("scan_en", "scan_mode")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(cell_name):
    return REGISTER_SUFFIX.sub("", cell_name)


def is_sequential(master):
    return master.startswith(SEQUENTIAL_PREFIXES)


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"function {text!r} not fully parsed")
    return node


def read_liberty_functions(paths):
    functions = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell is not None and pin is not None:
                    functions[cell][pin] = parse_function(match.group(1))
    return functions


# NETLIST
class Netlist:
    def __init__(self, name):
        self.name = name
        self.cells = {}        # name -> (master, {pin: (direction, net)})
        self.ports = {}        # name -> (direction, net)
        self.net_names = {}    # net -> name
        self.drivers = {}      # net -> ("cell", cell, pin) or ("port", name) or ("const", value)
        self.loads = {}        # net -> [(cell, pin)] or [("port", name)]
        self.original = {}     # cell -> name in the database

    def index(self):
        self.drivers = {}
        self.loads = {}
        for cell, (master, pins) in self.cells.items():
            for pin, (direction, net) in pins.items():
                if net is None:
                    continue
                if direction == "output":
                    if net in self.drivers:
                        raise RuntimeError(f"{self.name}: net {self.net_names.get(net, net)} has several drivers")
                    self.drivers[net] = ("cell", cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for net, value in (("const0", 0), ("const1", 1)):
            self.drivers[net] = ("const", value)


def netlist_from_block(block):
    netlist = Netlist("start")
    for net in block.getNets():
        netlist.net_names[net.getName()] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if is_physical(master):
            continue
        pins = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[mterm.getIoType()]
            pins[mterm.getName()] = (direction, net.getName() if net else None)
        name = inst.getName().replace("/", ".").replace("\\", "")
        netlist.cells[name] = (master, pins)
        netlist.original[name] = inst.getName()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[bterm.getIoType()]
        netlist.ports[bterm.getName()] = (direction, net.getName())
    netlist.index()
    return netlist


def bit_name(base, index, width):
    return base if width == 1 else f"{base}[{index}]"


def netlist_from_json(path, top):
    module = json.load(open(path))["modules"][top]
    netlist = Netlist("resynthesized")

    def net_of(bit):
        if bit in ("0", "1"):
            return "const" + bit
        if bit in ("x", "z"):
            return None
        return f"n{bit}"

    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            net = net_of(bit)
            if net and (net not in netlist.net_names or not entry.get("hide_name")):
                netlist.net_names[net] = bit_name(name, index, len(entry["bits"]))
    for name, entry in module["ports"].items():
        width = len(entry["bits"])
        for index, bit in enumerate(entry["bits"]):
            netlist.ports[bit_name(name, index, width)] = (entry["direction"], net_of(bit))
    for name, entry in module["cells"].items():
        pins = {}
        for pin, bits in entry["connections"].items():
            direction = entry["port_directions"][pin]
            for index, bit in enumerate(bits):
                pins[bit_name(pin, index, len(bits))] = (direction, net_of(bit))
        netlist.cells[name] = (entry["type"], pins)
    netlist.index()
    return netlist


# SIGNATURES
# Every net gets the values of its function over random values of the register states,
# the input ports and the macro outputs, with scan held off. Equal signatures are only
# candidates; each match that the patch relies on is proved with z3.
class Evaluator:
    def __init__(self, netlist, functions, sources):
        self.netlist = netlist
        self.functions = functions
        self.sources = sources
        self.values = {}

    def source_key(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("const", 0)
        if driver[0] == "const":
            return ("const", driver[1])
        if driver[0] == "port":
            port = driver[1]
            if port in CONSTANT_PORTS:
                return ("const", 0)
            return ("key", f"port:{port}", False)
        _, cell, pin = driver
        master, _ = self.netlist.cells[cell]
        if master.startswith(("DFF", "SDF")):
            return ("key", f"reg:{register_name(cell)}", pin.startswith("QN"))
        if is_sequential(master) or pin not in self.functions.get(master, {}):
            return ("key", f"out:{cell}:{pin}", False)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key[0] == "const":
                    result = numpy.full(SIGNATURE_WORDS, 0 if key[1] == 0 else ~numpy.uint64(0), dtype=numpy.uint64)
                else:
                    result = self.sources.value(key[1])
                    if key[2]:
                        result = ~result
                self.values[current] = result
                stack.pop()
                continue
            _, cell, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[cell]
            function = self.functions[master].get(pin)
            if function is None:
                raise RuntimeError(f"no function for {master}/{pin}")
            inputs = [pins[name][1] for name in function_inputs(function)]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: self.values[pins[name][1]] for name in function_inputs(function)}
            self.values[current] = evaluate(function, arguments)
            stack.pop()
        return self.values[net]


class Sources:
    def __init__(self, seed):
        self.random = numpy.random.default_rng(seed)
        self.table = {}

    def value(self, key):
        if key not in self.table:
            values = self.random.integers(0, 2**64, SIGNATURE_WORDS, dtype=numpy.uint64)
            # Control addresses above 0x1FF are held at zero in three words of four, so
            # that each register's decode is hit in about one pattern in 128.
            match = re.fullmatch(r"port:cfg_addr\[([0-9]+)\]", key)
            if match and int(match.group(1)) >= 9:
                values[SIGNATURE_WORDS // 4:] = 0
            self.table[key] = values
        return self.table[key]


def function_inputs(function, found=None):
    if found is None:
        found = []
    kind = function[0]
    if kind == "var":
        if function[1] not in found:
            found.append(function[1])
    elif kind != "const":
        for child in function[1:]:
            function_inputs(child, found)
    return found


def evaluate(function, arguments):
    kind = function[0]
    if kind == "var":
        return arguments[function[1]]
    if kind == "const":
        return numpy.full(SIGNATURE_WORDS, 0 if function[1] == 0 else ~numpy.uint64(0), dtype=numpy.uint64)
    if kind == "not":
        return ~evaluate(function[1], arguments)
    left = evaluate(function[1], arguments)
    right = evaluate(function[2], arguments)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt_function(function, arguments):
    kind = function[0]
    if kind == "var":
        return arguments[function[1]]
    if kind == "const":
        return "true" if function[1] else "false"
    if kind == "not":
        return f"(not {smt_function(function[1], arguments)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_function(function[1], arguments)} {smt_function(function[2], arguments)})"


# PROOFS
# Each pair (start net, resynthesized net) is proved equal over the shared sources by
# z3. A proof that z3 cannot decide fails the ECO.
class Prover:
    def __init__(self, evaluators, work):
        self.evaluators = evaluators
        self.work = work
        self.defined = set()
        self.lines = []
        self.keys = {}

    def key_name(self, key):
        if key not in self.keys:
            self.keys[key] = f"k{len(self.keys)}"
            self.lines.append(f"(declare-const {self.keys[key]} Bool)")
        return self.keys[key]

    def term(self, side, net):
        evaluator = self.evaluators[side]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (side, current) in self.defined:
                continue
            key = evaluator.source_key(current)
            if key is None and not expanded:
                stack.append((current, True))
                _, cell, pin = evaluator.netlist.drivers[current]
                master, pins = evaluator.netlist.cells[cell]
                for input_pin in function_inputs(evaluator.functions[master][pin]):
                    stack.append((pins[input_pin][1], False))
                continue
            self.defined.add((side, current))
            if key is not None:
                if key[0] == "const":
                    body = "true" if key[1] else "false"
                else:
                    body = self.key_name(key[1])
                    if key[2]:
                        body = f"(not {body})"
            else:
                _, cell, pin = evaluator.netlist.drivers[current]
                master, pins = evaluator.netlist.cells[cell]
                function = evaluator.functions[master][pin]
                arguments = {name: self.symbol(side, pins[name][1]) for name in function_inputs(function)}
                body = smt_function(function, arguments)
            self.lines.append(f"(define-fun {self.symbol(side, current)} () Bool {body})")
        return self.symbol(side, net)

    def symbol(self, side, net):
        return "|" + side + ":" + net.replace("|", "_").replace("\\", "_") + "|"

    def prove(self, pairs, label):
        checks = []
        for left_side, left_net, right_side, right_net in pairs:
            left = self.term(left_side, left_net)
            if right_side == "or":
                right = f"(or {self.term('start', right_net[0])} {self.term('patched', right_net[1])})"
            else:
                right = self.term(right_side, right_net)
            checks.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
        path = os.path.join(self.work, f"{label}.smt2")
        with open(path, "w") as stream:
            stream.write("\n".join(self.lines + checks) + "\n")
        result = subprocess.run(["z3", "-smt2", "-T:1200", path], capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            raise RuntimeError(f"z3 did not decide {label}: {result.stdout[-2000:]} {result.stderr[-2000:]}")
        return [answer == "unsat" for answer in answers]
