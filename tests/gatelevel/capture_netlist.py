#!/usr/bin/env python3
# ============================================================================
# capture_netlist.py : at-speed capture on the netlists against synthesis
# ============================================================================

# The final netlists are loaded through the chains, captured and unloaded in
# Verilator, clocked only by the design's own clock generator from clk. The
# expected state comes from another netlist and another simulator: the
# synthesized netlists from before scan insertion, evaluated here cell by
# cell from the Liberty functions in three-valued logic. SRAM outputs and
# the unscanned clock generator are unknown there, so a register whose
# next state depends on them is left out and counted. The expected pulses
# come from a model of the clock generator's RTL.

import argparse
import gzip
import os
import pathlib
import random
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="final netlists, the top's first")
parser.add_argument("--reference", action="append", required=True, help="synthesized netlists, the top's first")
parser.add_argument("--order", required=True, help="chain order traced in the top's database")
parser.add_argument("--block-order", required=True, help="chain order traced in the partition's database")
parser.add_argument("--cells", required=True, help="cell models")
parser.add_argument("--model", action="append", default=[], help="SRAM models")
parser.add_argument("--setup-cycles", type=int, default=9, help="clk cycles with scan_en low before the first shift")
parser.add_argument("--patterns", type=int, default=4)
parser.add_argument("--minimum", type=int, default=200, help="registers compared in every domain and pattern")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

here = pathlib.Path(__file__).resolve().parent
work = pathlib.Path(args.out)
work.mkdir(parents=True, exist_ok=True)
started = time.time()

DOMAINS = ["top", "u_bank0", "u_bank1", "u_bank2", "u_bank3"]
GATES = {"top": "u_cg_top.u_icg", **{f"u_bank{b}": f"u_cg_bank{b}.u_icg" for b in range(4)}}
X = 2


def fail(message):
    print(f"CAPTURE NETLIST FAIL: {message}")
    sys.exit(1)


for source in args.netlist + args.reference + args.model + [args.cells, args.order, args.block_order]:
    if not pathlib.Path(source).is_file():
        fail(f"missing input {source}")

# ============================================================================
# Cell functions
# ============================================================================

library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
libraries = []
for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
    for flavour in ("LVT", "RVT", "SLVT"):
        found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
        if len(found) != 1:
            fail(f"expected one {group} {flavour} typical library in {library}, found {len(found)}")
        libraries += found


def liberty_expression(text):
    """Liberty function to a Python expression on integers, M being all ones"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            value = f"({inner})"
        elif token == "!":
            value = f"(~{primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and re.match(r"[A-Za-z_(!01]", peek())):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return result


# Combinational cells: outputs with their inputs and a truth table, the
# input listed first being the least significant index bit
functions = {}
for source in libraries:
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as handle:
        text = handle.read()
    starts = [match for match in re.finditer(r"(?<!\w)cell\s*\(\s*(\w+)\s*\)", text)]
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        pins = list(re.finditer(r"(?<![\w])pin\s*\(\s*(\w+)\s*\)", body))
        outputs = {}
        for number, pin in enumerate(pins):
            block = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            block = re.split(r"(?<![\w])(?:ff|latch|statetable)\s*\(", block)[0]
            function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", block)
            direction = re.search(r"(?<![\w])direction\s*:\s*(\w+)", block)
            if function and direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1)
        if not outputs or any(re.search(r"\bIQN?\b", function) for function in outputs.values()):
            continue
        cell = {}
        for pin, function in outputs.items():
            expression = liberty_expression(function)
            inputs = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"M"})
            evaluate = eval(f"lambda {', '.join(inputs + ['M'])}: ({expression}) & M")
            patterns = [sum(1 << row for row in range(1 << len(inputs)) if row >> bit & 1) for bit in range(len(inputs))]
            table = evaluate(*patterns, (1 << (1 << len(inputs))) - 1)
            cell[pin] = (inputs, table, evaluate)
        functions[match.group(1)] = cell
if "INVx1_ASAP7_75t_R" not in functions or "AO22x2_ASAP7_75t_R" not in functions:
    fail(f"no cell functions read from {library}")

# ============================================================================
# Netlists
# ============================================================================

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.)", re.S)


def read_modules(path):
    tokens = []
    for match in TOKEN.finditer(pathlib.Path(path).read_text()):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None or name is not None:
            tokens.append(("id", escaped if escaped is not None else name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        elif symbol is not None:
            tokens.append(("sym", symbol))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected}, found {token[1]}")
        return token[1]

    def expression(vectors):
        if tokens[position][1] == "{":
            take("{")
            bits = []
            while True:
                bits += expression(vectors)
                if take() == "}":
                    return bits
        kind, value = tokens[position]
        take()
        if kind == "const":
            width, base, digits = re.match(r"(\d+)'([bBhHdD])(.*)", value).groups()
            number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base.lower()])
            return [f"1'b{number >> bit & 1}" for bit in range(int(width) - 1, -1, -1)]
        if tokens[position][1] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position][1] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in vectors:
            high, low = vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    while position < len(tokens):
        take("module")
        name = take()
        while take() != ";":
            pass
        module = {"ports": [], "vectors": {}, "directions": {}, "instances": [], "assigns": []}
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position][1] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    signal = take()
                    if width:
                        module["vectors"][signal] = width
                    if word != "wire":
                        module["ports"].append(signal)
                        module["directions"][signal] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module["vectors"])
                take("=")
                right = expression(module["vectors"])
                take(";")
                module["assigns"].append((left, right))
            else:
                instance = take()
                take("(")
                pins = {}
                while tokens[position][1] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module["vectors"]) if tokens[position][1] != ")" else []
                    take(")")
                    if tokens[position][1] == ",":
                        take(",")
                take(")")
                take(";")
                module["instances"].append((word, instance, pins))
        modules[name] = module
    return modules


def port_bits(module, port):
    if port in module["vectors"]:
        high, low = module["vectors"][port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Design:
    """One flat netlist: the top with every partition instance opened"""

    def __init__(self, paths, top):
        modules = {}
        for path in paths:
            modules.update(read_modules(path))
        if top not in modules:
            fail(f"no module {top} in {' '.join(paths)}")
        self.modules = modules
        self.top = modules[top]
        self.cells = []
        self.inputs = {}
        for port in self.top["ports"]:
            if self.top["directions"][port] == "input":
                for bit in port_bits(self.top, port):
                    self.inputs[bit] = port
        self.open(self.top, "", {})

    def open(self, module, prefix, ports):
        def net(name):
            if name.startswith("1'b"):
                return name
            return ports.get(name, prefix + name)

        for left, right in module["assigns"]:
            for target, source in zip(left, right):
                self.cells.append(("assign", f"{prefix}assign {target}", {"A": net(source), "Y": net(target)}))
        for cell, instance, pins in module["instances"]:
            if cell in self.modules:
                inner = self.modules[cell]
                mapping = {}
                for port, bits in pins.items():
                    for local, outer in zip(port_bits(inner, port), bits):
                        mapping[local] = net(outer)
                self.open(inner, f"{prefix}{instance}/", mapping)
            else:
                self.cells.append((cell, prefix + instance,
                                   {pin: net(bits[0]) if len(bits) == 1 else [net(bit) for bit in bits]
                                    for pin, bits in pins.items() if bits}))

    def compile(self, fixed):
        """Nets, drivers, flops and a levelized list of gates"""
        self.index = {}
        self.names = []

        def net(name):
            if name not in self.index:
                self.index[name] = len(self.names)
                self.names.append(name)
            return self.index[name]

        self.constants = {net("1'b0"): 0, net("1'b1"): 1}
        self.fixed = {net(name): value for name, value in fixed.items()}
        gates = []
        self.flops = {}
        self.clock_gates = {}
        self.drivers = {}
        for cell, instance, pins in self.cells:
            if cell == "assign":
                gates.append((instance, cell, [net(pins["A"])], 2, net(pins["Y"]), None))
                self.drivers[net(pins["Y"])] = ("gate", len(gates) - 1)
            elif re.match(r"(DFFHQN|SDFH)x\d", cell):
                self.flops[instance] = {"cell": cell, **{pin: net(pins[pin]) for pin in ("CLK", "D", "QN", "SE", "SI")
                                                         if isinstance(pins.get(pin), str)}}
                if "QN" in self.flops[instance]:
                    self.drivers[self.flops[instance]["QN"]] = ("flop", instance)
            elif re.match(r"ICGx", cell):
                self.clock_gates[instance] = {pin: net(pins[pin]) for pin in ("CLK", "ENA", "SE", "GCLK")}
                self.drivers[net(pins["GCLK"])] = ("gate_clock", instance)
            elif cell in functions:
                for output, (inputs, table, _) in functions[cell].items():
                    if output not in pins:
                        continue
                    for pin in inputs:
                        if pin not in pins:
                            fail(f"{instance} ({cell}) has no net on input {pin}")
                    gates.append((instance, cell, [net(pins[pin]) for pin in inputs], table, net(pins[output]), output))
                    self.drivers[net(pins[output])] = ("gate", len(gates) - 1)
            elif cell.startswith(("fakeram", "fakeregfile")) or cell == "corwen_bank":
                # Outputs of an SRAM, or of a partition not opened, stay unknown
                continue
            else:
                fail(f"no function for cell {cell} ({instance})")
        for name in list(self.inputs):
            net(name)
        for cell, instance, pins in self.cells:
            for value in pins.values():
                for name in value if isinstance(value, list) else [value]:
                    net(name)

        # Levelize, every gate after the gates that drive its inputs
        loads = {}
        waiting = []
        for number, (_, _, inputs, _, _, _) in enumerate(gates):
            count = 0
            for source in inputs:
                if self.drivers.get(source, ("",))[0] == "gate":
                    loads.setdefault(source, []).append(number)
                    count += 1
            waiting.append(count)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for load in loads.get(gates[number][4], []):
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(gates):
            fail(f"combinational loop among {len(gates) - len(order)} gates")
        self.gates = [gates[number] for number in order]
        for number, gate in enumerate(self.gates):
            self.drivers[gate[4]] = ("gate", number)
        self.input_nets = {self.index[name] for name in self.inputs}

    def settle(self, state):
        """Three-valued net values from flop states, inputs and constants"""
        values = [X] * len(self.names)
        for number, value in self.constants.items():
            values[number] = value
        for number, value in self.fixed.items():
            values[number] = value
        for instance, flop in self.flops.items():
            if "QN" in flop:
                captured = state.get(instance, X)
                values[flop["QN"]] = X if captured == X else 1 - captured
        memo = {}
        for _, cell, inputs, table, output, _ in self.gates:
            if table == 2:
                values[output] = values[inputs[0]]
                continue
            known = True
            row = 0
            for bit, source in enumerate(inputs):
                value = values[source]
                if value == X:
                    known = False
                    break
                row |= value << bit
            if known:
                values[output] = table >> row & 1
                continue
            key = (table, tuple(values[source] for source in inputs))
            if key not in memo:
                open_bits = [bit for bit, value in enumerate(key[1]) if value == X]
                base = sum(value << bit for bit, value in enumerate(key[1]) if value != X)
                seen = set()
                for choice in range(1 << len(open_bits)):
                    row = base | sum((choice >> n & 1) << bit for n, bit in enumerate(open_bits))
                    seen.add(table >> row & 1)
                memo[key] = seen.pop() if len(seen) == 1 else X
            values[output] = memo[key]
        return values

    def clock_of(self, flop, static):
        """Domain of a flop's clock and the functional gates on its way"""
        net = self.flops[flop]["CLK"]
        gates = []
        inversions = 0
        for _ in range(200):
            if self.names[net] == "clk" and net in self.input_nets:
                return "clk", gates, inversions
            kind, where = self.drivers.get(net, ("none", None))
            if kind == "gate_clock":
                gate = self.clock_gates[where]
                for domain, name in GATES.items():
                    if where == name:
                        return domain, gates, inversions
                gates.append(gate)
                net = gate["CLK"]
                continue
            if kind != "gate":
                return f"undriven net {self.names[net]}", gates, inversions
            instance, cell, inputs, table, _, _ = self.gates[where]
            passing = []
            for bit, source in enumerate(inputs):
                if static[source] != X:
                    continue
                rows = []
                for value in (0, 1):
                    row = sum((value if other == bit else static[inputs[other]]) << other for other in range(len(inputs)))
                    if any(static[inputs[other]] == X for other in range(len(inputs)) if other != bit):
                        rows = None
                        break
                    rows.append(table >> row & 1 if table != 2 else value)
                if rows in ([0, 1], [1, 0]):
                    passing.append((source, rows == [1, 0]))
            if len(passing) != 1:
                return f"no single clock input at {instance} ({cell})", gates, inversions
            net, inverted = passing[0]
            inversions += inverted
        return "clock path too deep", gates, inversions

    def lanes(self, values, gates, mask):
        """Two-valued values of the listed gates, one state per bit of an integer"""
        for instance, cell, inputs, table, output, pin in gates:
            if table == 2:
                values[output] = values[inputs[0]]
            else:
                values[output] = functions[cell][pin][2](*[values[source] for source in inputs], mask)
        return values

    def cone(self, targets, sources):
        """Gates between the source nets and the target nets, in order"""
        needed = set()
        pending = list(targets)
        while pending:
            net = pending.pop()
            if net in needed or net in sources or net in self.constants:
                continue
            kind, where = self.drivers.get(net, ("none", None))
            if kind != "gate":
                fail(f"net {self.names[net]} of the clock generator comes from {kind} {where or ''}")
            needed.add(net)
            pending += self.gates[where][2]
        return [gate for gate in self.gates if gate[4] in needed]


# ============================================================================
# Chains
# ============================================================================

def read_order(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        entry = chains.setdefault(int(fields[0]), {"elements": [], "end": None, "inversions": None})
        if fields[1] in ("flop", "block"):
            entry["elements"].append((fields[1], fields[2].replace("\\", ""), int(fields[3])))
        elif fields[1] == "end":
            entry["end"] = fields[2]
            entry["inversions"] = int(fields[3])
        else:
            fail(f"unparsed line in {path}: {line}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


top_order = read_order(args.order)
block_order = read_order(args.block_order)

# Each chain as its flops from scan_in on, with the inversions before each
chains = {}
for chain, entry in sorted(top_order.items()):
    if entry["end"] != f"scan_out[{chain}]":
        fail(f"chain {chain} ends at {entry['end']}")
    flops = []
    offset = 0
    domains = set()
    for kind, name, inversions in entry["elements"]:
        if kind == "flop":
            flops.append((name, inversions + offset))
            domains.add("top")
            continue
        instance, pin = name.split(":")
        inner = block_order.get(int(pin))
        if inner is None or inner["end"] != f"scan_out[{pin}]":
            fail(f"chain {chain} passes {name}, which has no chain to its scan_out[{pin}]")
        for inner_kind, inner_name, inner_inversions in inner["elements"]:
            if inner_kind != "flop":
                fail(f"partition chain {pin} passes another block")
            flops.append((f"{instance}/{inner_name}", inversions + offset + inner_inversions))
        offset += inner["inversions"]
        domains.add(instance)
    if len(domains) != 1 or not flops:
        fail(f"chain {chain} lies in {len(domains)} domains")
    chains[chain] = {"flops": flops, "inversions": entry["inversions"] + offset, "domain": domains.pop()}
if sorted(chains) != list(range(80)):
    fail(f"{len(chains)} chains traced, expected 80")
for chain, entry in chains.items():
    expected = "top" if chain < 16 else f"u_bank{(chain - 16) // 16}"
    if entry["domain"] != expected:
        fail(f"chain {chain} lies in {entry['domain']}, expected {expected}")
longest = max(len(entry["flops"]) for entry in chains.values())
print(f"capture_netlist: 80 chains, {sum(len(entry['flops']) for entry in chains.values())} flops, "
      f"longest {longest}")

# ============================================================================
# Fixed inputs
# ============================================================================

rng = random.Random(args.seed)
final = Design(args.netlist[:1], "corwen_ca")
held = {}
for port in final.top["ports"]:
    if final.top["directions"][port] != "input" or port in ("clk", "test_mode", "scan_en", "scan_in"):
        continue
    width = len(port_bits(final.top, port))
    if port == "ring_clk":
        held[port] = 0
    elif port in ("rst_n", "ring_rst_n"):
        held[port] = 1
    else:
        held[port] = rng.getrandbits(width)


def bit_values(design, extra):
    values = {}
    for port, value in {**held, **extra}.items():
        bits = port_bits(design.top, port)
        for position, name in enumerate(reversed(bits)):
            values[name] = value >> position & 1
    return values


# ============================================================================
# Clock generator power-up
# ============================================================================

# Every power-up state of the unscanned flops is tried at once, one per bit
# of an integer, on the final netlist's own clock generator.
final.compile(bit_values(final, {"test_mode": 1, "scan_en": 0, "scan_in": 0}))
static = final.settle({})
free = sorted(flop for flop in final.flops if final.clock_of(flop, static)[0] == "clk")
if not 1 <= len(free) <= 20:
    fail(f"{len(free)} flops on the free clk in the top netlist")
gates = {domain: final.clock_gates.get(name) for domain, name in GATES.items()}
for domain, gate in gates.items():
    if gate is None:
        fail(f"no clock gate {GATES[domain]} in {args.netlist[0]}")
scan_en_net = final.index["scan_en"]
targets = [final.flops[flop]["D"] for flop in free] + [gate[pin] for gate in gates.values() for pin in ("ENA", "SE")]
sources = {final.flops[flop]["QN"] for flop in free} | final.input_nets
cone = final.cone(targets, sources)
states = 1 << len(free)
mask = (1 << states) - 1
patterns = [sum(1 << row for row in range(states) if row >> bit & 1) for bit in range(len(free))]


def power_up(low_cycles):
    """States that do not shift top first after low_cycles with scan_en low"""
    values = {}
    for name, value in bit_values(final, {"test_mode": 1, "scan_in": 0}).items():
        values[final.index[name]] = mask if value else 0
    values[final.index["1'b0"]] = 0
    values[final.index["1'b1"]] = mask
    captured = {flop: patterns[bit] for bit, flop in enumerate(free)}
    failing = 0
    first = low_cycles + 3
    for edge in range(first + 25):
        values[scan_en_net] = 0 if edge < low_cycles else mask
        for flop in free:
            values[final.flops[flop]["QN"]] = ~captured[flop] & mask
        final.lanes(values, cone, mask)
        if edge >= first:
            expected = (edge - first) % 5
            for number, domain in enumerate(DOMAINS):
                enable = values[gates[domain]["ENA"]] | values[gates[domain]["SE"]]
                failing |= enable ^ mask if number == expected else enable
        for flop in free:
            captured[flop] = values[final.flops[flop]["D"]]
    return bin(failing).count("1")


failures = {cycles: power_up(cycles) for cycles in range(16)}
required = min(cycles for cycles in failures if all(failures[later] == 0 for later in range(cycles, 16)))
print(f"clock generator: {len(free)} unscanned flops, {states} power-up states; shift starts with the top's "
      f"phase from every state after {required} or more clk cycles with scan_en low")
print("  states failing by cycles with scan_en low: "
      + ", ".join(f"{cycles}: {count}" for cycles, count in failures.items() if cycles <= required))
if failures[args.setup_cycles]:
    fail(f"{failures[args.setup_cycles]} power-up states do not shift top first after {args.setup_cycles} cycles")

# ============================================================================
# Stimulus
# ============================================================================

# Edge e of clk samples scan_en[e] and scan_in[e]. The tester's cycle is the
# top's shift window: every chain gets one bit a window, and the first edge
# of a window is the top's. Each shift after the first unloads one pattern
# while it loads the next. Several patterns are run because a pattern that
# loads a partition's reset register asserted compares mostly reset values.
setup = args.setup_cycles
shifts = [setup + 3]
captures = []
for pattern in range(args.patterns):
    captures.append(shifts[-1] + 5 * longest)
    shifts.append(captures[-1] + 15)
edges = shifts[-1] + 5 * longest + 5

enables = [0 if edge < setup or any(start <= edge < start + 12 for start in captures) else 1 for edge in range(edges)]
vectors = [rng.getrandbits(80) for _ in range(edges)]

loads = []
for pattern in range(args.patterns):
    loaded = {}
    for chain, entry in chains.items():
        for position, (flop, inversions) in enumerate(entry["flops"]):
            value = rng.getrandbits(1)
            loaded[flop] = value
            window = longest - 1 - position
            bit = value ^ (inversions & 1)
            for edge in range(shifts[pattern] + 5 * window, shifts[pattern] + 5 * window + 5):
                vectors[edge] = vectors[edge] & ~(1 << chain) | bit << chain
    loads.append(loaded)
(work / "capture_stimulus.txt").write_text("".join(f"{enable} {vector:020x}\n" for enable, vector in zip(enables, vectors)))


def generator(scan_en):
    """Domain pulses at each edge, from the clock generator's RTL"""
    state, count, enable, stage1, stage2 = "hold", 0, 0, 0, 0
    pulses = []
    for pin in scan_en:
        # During shift the port closes every gate as soon as it falls.
        pulses.append(0 if state == "shift" and not pin else enable)
        synchronized = stage2
        stage2, stage1 = stage1, pin
        if synchronized:
            count = 0
            if state == "shift":
                enable = (enable << 1 | enable >> 4) & 31
            else:
                state, enable = "shift", 1
        elif state == "wait":
            count = (count + 1) & 3
            if count == 0:
                state, enable = "pulse", 31
        elif state == "pulse":
            count = (count + 1) & 3
            if count == 2:
                state, enable = "hold", 0
        elif state != "hold":
            state, count, enable = "wait", 0, 0
    return pulses


expected = generator(enables)

# ============================================================================
# Build and run
# ============================================================================

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


connections = []
for port in final.top["ports"]:
    if port in ("clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        connections.append(f"    .{port} ({port})")
    elif port in held:
        connections.append(f"    .{port} ({len(port_bits(final.top, port))}'h{held[port]:x})")
    else:
        connections.append(f"    .{port} ()")
probes = [f"  assign domain_clock[{number}] = dut.{escaped(GATES[domain])}.GCLK;" for number, domain in enumerate(DOMAINS)]
probes += [f"  assign domain_clock[{5 + bank}] = dut.u_bank{bank}.clk;" for bank in range(4)]
(work / "capture_netlist_dut.svh").write_text(
    "// Generated by tests/gatelevel/capture_netlist.py\n"
    "  corwen_ca dut (\n" + ",\n".join(connections) + "\n  );\n\n" + "\n".join(probes) + "\n")

built = time.time()
build = subprocess.run(
    ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
     "--top-module", "capture_netlist_tb", "-I" + str(work), "-Mdir", str(work / "obj"),
     args.cells, *args.model, *args.netlist, str(here / "capture_netlist_tb.sv")],
    capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    fail(f"Verilator build failed, see {work / 'build.log'}")

# Every flop and latch starts from a random value, as at power-up
ran = time.time()
command = [str(work / "obj" / "Vcapture_netlist_tb"), f"+stimulus={work / 'capture_stimulus.txt'}",
           f"+trace={work / 'capture_trace.txt'}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
try:
    run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
except subprocess.TimeoutExpired:
    fail("the simulation took more than 30 minutes")
(work / "run.log").write_text(" ".join(command) + "\n" + run.stdout + run.stderr)
if run.returncode != 0 or "CAPTURE BENCH DONE" not in run.stdout:
    fail(f"the simulation did not finish, see {work / 'run.log'}")
finished = time.time()

# Line e holds the pulses of edge e - 1 and scan_out before edge e
observed = [0] * edges
outputs = [0] * edges
lines = (work / "capture_trace.txt").read_text().splitlines()
if len(lines) != edges:
    fail(f"the trace has {len(lines)} lines, expected {edges}")
for line in lines:
    fields = line.split()
    if len(fields) != 3:
        fail(f"unparsed trace line: {line}")
    edge = int(fields[0])
    if edge > 0:
        observed[edge - 1] = int(fields[1], 2)
    outputs[edge] = int(fields[2], 16)

# ============================================================================
# Pulses
# ============================================================================

def names(bits):
    return ", ".join(domain for number, domain in enumerate(DOMAINS) if bits >> number & 1) or "none"


errors = []
for edge in range(shifts[0], edges - 1):
    gates_seen = observed[edge] & 31
    pins_seen = observed[edge] >> 5
    if gates_seen != expected[edge]:
        errors.append(f"edge {edge}: pulses on {names(gates_seen)}, expected {names(expected[edge])}")
    if pins_seen != gates_seen >> 1:
        errors.append(f"edge {edge}: partition clk pins {pins_seen:04b} differ from their gates {gates_seen >> 1:04b}")

# Pulses of each capture, from the first edge that samples scan_en low
summary = {domain: [] for domain in DOMAINS}
for pattern, start in enumerate(captures):
    for number, domain in enumerate(DOMAINS):
        pulsed = [edge - start for edge in range(start, shifts[pattern + 1]) if observed[edge] >> number & 1]
        summary[domain].append(pulsed)
        controller = [edge for edge in pulsed if edge >= 3]
        if len(controller) != 2 or controller[1] != controller[0] + 1:
            errors.append(f"pattern {pattern}: {domain} receives {len(controller)} capture pulses, "
                          f"expected 2 on consecutive edges")
    resumed = [DOMAINS[number] for edge in range(start + 12, shifts[pattern + 1] + 5)
               for number in range(5) if observed[edge] >> number & 1]
    if resumed[:5] != DOMAINS:
        errors.append(f"pattern {pattern}: shift resumes in the order {', '.join(resumed[:5])}")

print(f"\npulses of pattern 0 from the first edge with scan_en low (edge 0) until shift resumes at edge 15")
print(f"{'domain':<8}  {'edges pulsed':<14}  {'shift order':>11}  {'capture':>7}  {'same in every pattern':<21}")
for domain, pulses in summary.items():
    ring = [edge for edge in pulses[0] if edge < 3]
    same = all(pulsed == pulses[0] for pulsed in pulses)
    print(f"{domain:<8}  {' '.join(str(edge) for edge in pulses[0]) or '-':<14}  {len(ring):>11}  "
          f"{len(pulses[0]) - len(ring):>7}  {'yes' if same else 'NO':<21}")
late = [domain for domain, pulses in summary.items() if any(edge < 3 for edge in pulses[0])]
if late:
    print(f"{', '.join(late)} also take one pulse each from the shift order after scan_en falls, with scan_en "
          f"already low at their flops, because the shift order runs on until the synchronized scan_en falls")
for line in errors[:20]:
    print(f"  {line}")
if len(errors) > 20:
    print(f"  ... {len(errors) - 20} more")

# ============================================================================
# Expected state
# ============================================================================

# The synthesized netlists get the loaded state and every pulse that the
# generator's RTL gives once scan_en is low, which should be the two capture
# pulses alone.
reference = Design(args.reference, "corwen_ca")
reference.compile(bit_values(reference, {"test_mode": 1, "scan_en": 0, "scan_in": 0}))
static = reference.settle({})
clocks = {}
for flop in reference.flops:
    domain, clock_gates, inversions = reference.clock_of(flop, static)
    if domain not in DOMAINS and domain != "clk":
        fail(f"synthesized flop {flop}: {domain}")
    if inversions % 2:
        fail(f"synthesized flop {flop} is clocked through an odd number of inversions")
    clocks[flop] = (domain, clock_gates)


def clock_edge(state, pulsed):
    values = reference.settle(state)
    following = dict(state)
    for flop, (domain, clock_gates) in clocks.items():
        if domain not in pulsed:
            continue
        enable = 1
        for gate in clock_gates:
            latched = 1 if 1 in (values[gate["ENA"]], values[gate["SE"]]) else \
                0 if values[gate["ENA"]] == 0 and values[gate["SE"]] == 0 else X
            enable = 0 if 0 in (enable, latched) else X if X in (enable, latched) else 1
        entry = reference.flops[flop]
        data = values[entry["D"]] if "D" in entry else X
        if "SE" in entry:
            select = values[entry["SE"]]
            data = values[entry["SI"]] if select == 1 else data if select == 0 else \
                data if data == values[entry["SI"]] else X
        held_value = state.get(flop, X)
        following[flop] = data if enable == 1 else held_value if enable == 0 else \
            held_value if data == held_value else X
    return following


predicted = []
for pattern, start in enumerate(captures):
    state = {flop: loads[pattern].get(flop, X) for flop in reference.flops}
    steps = []
    for edge in range(start, start + 12):
        if expected[edge]:
            pulsed = {domain for number, domain in enumerate(DOMAINS) if expected[edge] >> number & 1}
            state = clock_edge(state, pulsed)
            steps.append(f"{edge - start}: {len(pulsed)}")
    predicted.append(state)
print(f"\nexpected state of {len(reference.flops)} synthesized flops after {args.patterns} captures, "
      f"domains pulsed by edge {', '.join(steps)}")

# ============================================================================
# Comparison
# ============================================================================

table = {domain: {"flops": 0, "compared": 0, "unknown": 0, "missing": 0, "changed": 0, "mismatches": 0}
         for domain in DOMAINS}
fewest = {domain: None for domain in DOMAINS}
mismatches = []
for pattern in range(args.patterns):
    compared = {domain: 0 for domain in DOMAINS}
    for chain, entry in chains.items():
        length = len(entry["flops"])
        domain = entry["domain"]
        counts = table[domain]
        for position, (flop, inversions) in enumerate(entry["flops"]):
            counts["flops"] += 1
            window = length - 1 - position
            captured = (outputs[shifts[pattern + 1] + 5 * window] >> chain & 1) ^ ((entry["inversions"] - inversions) & 1)
            if flop not in clocks:
                counts["missing"] += 1
                continue
            if pattern == 0 and clocks[flop][0] != domain:
                errors.append(f"{flop} lies on chain {chain} of {domain} but is clocked from {clocks[flop][0]}")
            expected_value = predicted[pattern][flop]
            if expected_value == X:
                counts["unknown"] += 1
                continue
            counts["compared"] += 1
            compared[domain] += 1
            counts["changed"] += expected_value != loads[pattern][flop]
            if captured != expected_value:
                counts["mismatches"] += 1
                mismatches.append(f"{domain} chain {chain} flop {position + 1}: {flop} pattern {pattern} captured "
                                  f"{captured}, expected {expected_value} (loaded {loads[pattern][flop]})")
    for domain in DOMAINS:
        if fewest[domain] is None or compared[domain] < fewest[domain]:
            fewest[domain] = compared[domain]

print(f"\nflops over {args.patterns} patterns")
print(f"{'domain':<8}  {'flops':>6}  {'compared':>8}  {'unknown':>7}  {'not in synthesis':>16}  {'changed':>7}  "
      f"{'mismatches':>10}")
for domain, counts in table.items():
    print(f"{domain:<8}  {counts['flops']:>6}  {counts['compared']:>8}  {counts['unknown']:>7}  "
          f"{counts['missing']:>16}  {counts['changed']:>7}  {counts['mismatches']:>10}")
    if fewest[domain] < args.minimum:
        errors.append(f"{domain}: {fewest[domain]} registers compared in one pattern, fewer than {args.minimum}")
for line in mismatches[:20]:
    print(f"  {line}")
if len(mismatches) > 20:
    print(f"  ... {len(mismatches) - 20} more")

print(f"capture_netlist: analysis {built - started:.0f} s, build {ran - built:.0f} s, "
      f"run {finished - ran:.1f} s, comparison {time.time() - finished:.0f} s")
for domain in DOMAINS:
    if table[domain]["mismatches"]:
        print(f"CAPTURE NETLIST FAIL {domain}: mismatches {table[domain]['mismatches']}")
    wrong = [len([edge for edge in pulsed if edge >= 3]) for pulsed in summary[domain]]
    wrong = [count for count in wrong if count != 2]
    if wrong:
        print(f"CAPTURE NETLIST FAIL {domain}: capture pulses {wrong[0]}, expected 2")

# The specification gives every domain exactly two pulses once scan_en is
# low. The pulses that the shift order still gives before the synchronized
# scan_en falls are counted here, and fail the run.
extra = []
for domain in DOMAINS:
    counts = sorted({len(pulsed) for pulsed in summary[domain]})
    if counts != [2]:
        extra.append(domain)
        print(f"CAPTURE PULSES FAIL {domain}: {' or '.join(str(count) for count in counts)} pulses "
              f"with scan_en low, expected 2")
if errors or mismatches:
    fail(f"{len(errors)} pulse or clock errors, {len(mismatches)} mismatches")
if extra:
    fail(f"{len(extra)} domains take other than two pulses with scan_en low")
print(f"CAPTURE NETLIST PASS: {sum(counts['compared'] for counts in table.values())} registers compared "
      f"in 5 domains over {args.patterns} patterns, none differs")
