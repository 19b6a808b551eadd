#!/usr/bin/env python3
# ============================================================================
# activity.py : switching activity of the gate-level bench
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

window = commands.add_parser("window", help="workload window of a bench log")
window.add_argument("--log", required=True)
window.add_argument("--workload", required=True)

saif = commands.add_parser("saif", help="SAIF of the workload window of a VCD")
saif.add_argument("--vcd", required=True)
saif.add_argument("--log", required=True, help="log of the run that wrote the VCD")
saif.add_argument("--workload", required=True)
saif.add_argument("--root", required=True, help="scope kept, dotted (ir_bench.corwen_tb.dut)")
saif.add_argument("--netlist", action="append", default=[],
                  help="PATH=SCOPE,...: cells of a netlist under scopes below the root ('.' for the root)")
saif.add_argument("--out", required=True)

sources = commands.add_parser("sources", help="simulation sources around the netlists")
sources.add_argument("--design", required=True, help="design.json of the top")
sources.add_argument("--netlist", action="append", required=True)

args = parser.parse_args()


def fail(message):
    print(f"activity.py: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Workload window
# ============================================================================

def bench_window(log_path):
    text = pathlib.Path(log_path).read_text(errors="replace")
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"{log_path}: the bench run did not end with BENCH PASS")
    if "BENCH FAIL" in text:
        fail(f"{log_path}: the bench run reports BENCH FAIL")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    start = figures.get(f"{args.workload}_start_ns")
    end = figures.get(f"{args.workload}_end_ns")
    if start is None or end is None:
        fail(f"{log_path}: no FIGURE {args.workload}_start_ns and _end_ns")
    start, end = float(start), float(end)
    if end <= start:
        fail(f"{log_path}: empty {args.workload} window ({start} to {end} ns)")
    return start, end


# ============================================================================
# VCD to SAIF
# ============================================================================

# Totals per VCD identifier and bit over the window: time high (T1), time
# low (T0) and transitions (TC). The VCD starts at the window, since the
# bench wrapper calls $dumpvars there, and is read up to the window's end.
# Values at the first time step are the dump's starting values, so they
# set each bit without counting a transition.
def write_saif():
    start_ns, end_ns = bench_window(args.log)
    vcd = pathlib.Path(args.vcd)
    if not vcd.exists():
        fail(f"{vcd} does not exist")

    root = args.root.split(".")
    scale = None
    scopes = []
    variables = {}
    codes = {}
    with open(vcd) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                unit = "".join(words[1:-1]) if words[-1] == "$end" else words[1]
                if unit == "":
                    unit = next(file).strip()
                match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", unit)
                if not match:
                    fail(f"{vcd}: timescale '{unit}' not read")
                factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                scale = int(match.group(1)) * factor
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if scopes[: len(root)] != root or words[1] in ("real", "event", "string"):
                    continue
                width, code, name = int(words[2]), words[3], words[4]
                msb = lsb = None
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    msb = int(bounds[0])
                    lsb = int(bounds[-1])
                elif width > 1:
                    fail(f"{vcd}: vector {name} without a range")
                path = tuple(scopes)
                variables.setdefault(path, []).append((name, code, width, msb, lsb))
                codes[code] = width
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            fail(f"{vcd}: no timescale")
        if not variables:
            fail(f"{vcd}: nothing under {args.root}")

        begin = round(start_ns * 1000 / scale)
        finish = round(end_ns * 1000 / scale)
        value = {code: [0] * width for code, width in codes.items()}
        since = {code: [begin] * width for code, width in codes.items()}
        high = {code: [0] * width for code, width in codes.items()}
        toggles = {code: [0] * width for code, width in codes.items()}
        now = None

        def change(code, bits):
            width = codes[code]
            bits = bits.rjust(width, "0")[-width:]
            old = value[code]
            for index in range(width):
                bit = 1 if bits[width - 1 - index] == "1" else 0
                if bit != old[index]:
                    if now > begin:
                        if old[index]:
                            high[code][index] += now - since[code][index]
                        since[code][index] = now
                        toggles[code][index] += 1
                    old[index] = bit

        for line in file:
            first = line[0]
            if now is None and first in "01xzb":
                fail(f"{vcd}: a value before the first time step")
            if first == "#":
                if now is None and int(line[1:]) != begin:
                    fail(f"{vcd}: starts at {line[1:].strip()}, not at the window's start {begin}")
                now = int(line[1:])
                if now > finish:
                    break
            elif first in "01xz":
                code = line[1:].strip()
                if code in codes:
                    change(code, first)
            elif first == "b":
                bits, code = line[1:].split()
                if code in codes:
                    change(code, bits)
            elif first == "$" or first == "\n":
                continue
            elif first in "rR":
                continue
            else:
                fail(f"{vcd}: line not read: {line.strip()}")
        if now is None or now < finish:
            fail(f"{vcd}: ends at {now} before the window's end at {finish}")

    # Bits still high at the window's end count up to it.
    for code in codes:
        for index in range(codes[code]):
            if value[code][index]:
                high[code][index] += finish - since[code][index]

    duration = finish - begin
    tree = {}
    for path, entries in variables.items():
        node = tree
        for name in path:
            node = node.setdefault(name, {})
        node.setdefault(None, []).extend(entries)

    # Cells of each netlist, placed under the scopes that instantiate it.
    # Their pins take the activity of the nets that they connect.
    cells_at = {}
    for entry in args.netlist:
        path, _, names = entry.partition("=")
        cells = read_netlist(path)
        for name in names.split(","):
            scope = tuple(root) if name == "." else tuple(root + name.split("."))
            if scope not in variables:
                fail(f"{vcd}: no signals in {'.'.join(scope)}, where {path} is placed")
            cells_at[scope] = cells

    def escape(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    out = open(args.out, "w")
    out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
    out.write(f"(DESIGN )\n(PROGRAM_NAME \"flow/ir/activity.py\")\n(DIVIDER / )\n")
    out.write(f"(TIMESCALE {int(scale)} ps)\n(DURATION {duration})\n")
    counts = {"bits": 0, "pins": 0, "missing": 0}

    def record(pad, label, code, index):
        t1 = high[code][index]
        out.write(f"{pad}({label} (T0 {duration - t1}) (T1 {t1}) (TC {toggles[code][index]}))\n")

    # A hierarchical instance, such as a partition in the top's netlist,
    # is written once, from its own scope.
    def emit_cells(scope, node, pad):
        signals = {net: (code, width, msb, lsb) for net, code, width, msb, lsb in variables[scope]}
        for cell, pins in cells_at[scope]:
            if cell in node:
                continue
            out.write(f"{pad}(INSTANCE {escape(cell)}\n{pad} (NET\n")
            for pin, bits in pins:
                for position, net in enumerate(bits):
                    label = escape(pin) if len(bits) == 1 else f"{escape(pin)}\\[{len(bits) - 1 - position}\\]"
                    counts["pins"] += 1
                    if net in ("1'b0", "1'b1"):
                        level = duration if net == "1'b1" else 0
                        out.write(f"{pad}  ({label} (T0 {duration - level}) (T1 {level}) (TC 0))\n")
                        continue
                    name, bit = net
                    found = signals.get(name)
                    if found is None:
                        counts["missing"] += 1
                        continue
                    code, width, msb, lsb = found
                    if bit is None:
                        index = 0
                    elif msb is None:
                        fail(f"{name}[{bit}] is a bit of a scalar in {'.'.join(scope)}")
                    else:
                        index = bit - lsb if msb >= lsb else lsb - bit
                    if not 0 <= index < width:
                        fail(f"{name}[{bit}] lies outside its vector in {'.'.join(scope)}")
                    record(pad + "  ", label, code, index)
            out.write(f"{pad} )\n{pad})\n")

    def emit(path, node, depth):
        pad = " " * depth
        out.write(f"{pad}(INSTANCE {escape(path[-1])}\n")
        entries = node.get(None, [])
        if entries:
            out.write(f"{pad} (NET\n")
            for net, code, width, msb, lsb in entries:
                for index in range(width):
                    label = escape(net)
                    if msb is not None:
                        bit = lsb + index if msb >= lsb else lsb - index
                        label = f"{escape(net)}\\[{bit}\\]"
                    record(pad + "  ", label, code, index)
                    counts["bits"] += 1
            out.write(f"{pad} )\n")
        if path in cells_at:
            emit_cells(path, node, pad + " ")
        for child, below in node.items():
            if child is not None:
                emit(path + (child,), below, depth + 1)
        out.write(f"{pad})\n")

    emit((root[0],), tree[root[0]], 0)
    out.write(")\n")
    out.close()
    if counts["missing"] > 0.01 * max(counts["pins"], 1):
        fail(f"{counts['missing']} of {counts['pins']} cell pins connect nets that the VCD does not hold")
    print(f"{args.out}: {counts['bits']} signal bits and {counts['pins']} cell pins "
          f"({counts['missing']} nets not traced) over {start_ns:.0f} to {end_ns:.0f} ns of {args.workload}")


# Cell instances of a netlist as written by OpenROAD: for each, its name and
# the nets on each pin, most significant bit first. A net is (name, bit),
# with bit None for a scalar; escaped names are scalars.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[(){},.;]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    cells = []
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in KEYWORDS or tokens[2] != "(":
            continue
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = []
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            bits = []
            while tokens[position] != ")":
                token = tokens[position]
                position += 1
                if token in "{},":
                    continue
                if token.startswith("\\"):
                    bits.append((token[1:], None))
                elif "'" in token:
                    value = int(token.split("'")[1][1:], 2 if "'b" in token else 16)
                    bits.append("1'b1" if value else "1'b0")
                else:
                    match = re.fullmatch(r"([\w$]+)\[(\d+)\]", token)
                    bits.append((match.group(1), int(match.group(2))) if match else (token, None))
            position += 1
            if bits:
                pins.append((pin, bits))
        cells.append((name, pins))
    if not cells:
        fail(f"{path}: no cell instance read")
    return cells


# ============================================================================
# Simulation sources
# ============================================================================

# The top's RTL and bench, less every RTL file that defines a module which
# a netlist replaces. Modules that nothing instantiates are dropped by the
# simulator.
def list_sources():
    design = json.loads(pathlib.Path(args.design).read_text())
    replaced = set()
    for netlist in args.netlist:
        replaced |= set(re.findall(r"^module\s+(\w+)", pathlib.Path(netlist).read_text(), re.M))
    files = []
    for source in design["files"]:
        defined = set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(source).read_text(), re.M))
        if not defined & replaced:
            files.append(source)
    print(" ".join(files + design["bench"]["files"]))


if args.command == "sources":
    list_sources()
elif args.command == "window":
    start, end = bench_window(args.log)
    print(f"{start:.3f} {end:.3f}")
else:
    write_saif()
