#!/usr/bin/env python3
# ============================================================================
# mbist_netlist.py : bench MBIST run on the top and partition netlists
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="gate-level Verilog of the top and the partition")
parser.add_argument("--cells", required=True, help="cell models")
parser.add_argument("--model", action="append", required=True, help="SRAM models")
parser.add_argument("--run", default="+test=mbist", help="bench plusargs")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

root = pathlib.Path(__file__).resolve().parents[2]
work = pathlib.Path(args.out)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"MBIST NETLIST FAIL: {message}")
    sys.exit(1)


for source in args.netlist + args.model + [args.cells]:
    if not pathlib.Path(source).is_file():
        fail(f"missing input {source}")

# ============================================================================
# Netlist contents
# ============================================================================

# Both levels must come from netlists, and the macros must add up to 38
modules = {}
for source in args.netlist:
    text = pathlib.Path(source).read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
        modules[match.group(1)] = match.group(2)
for name in ("corwen_ca", "corwen_bank"):
    if name not in modules:
        fail(f"no netlist defines {name}")


def instances(module, cell):
    return len(re.findall(rf"^\s*{cell}\s+\S+\s*\(", modules[module], re.M))


banks = instances("corwen_ca", "corwen_bank")
macros = {cell: instances("corwen_ca", cell) + banks * instances("corwen_bank", cell)
          for cell in ("fakeram7_256x34", "fakeregfile_64x64", "fakeram7_64x256")}
cells = sum(len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s", modules[name], re.M)) * (banks if name == "corwen_bank" else 1)
            for name in ("corwen_ca", "corwen_bank"))
print(f"mbist_netlist: {banks} partitions, {cells} standard cells, macros "
      + ", ".join(f"{count} {cell}" for cell, count in macros.items()) + f", {sum(macros.values())} in all")
if sum(macros.values()) != 38:
    fail(f"{sum(macros.values())} SRAM macros in the netlists, not 38")

# ============================================================================
# Build and run
# ============================================================================

design = json.loads((root / "design.json").read_text())
bench = [str(root / source) for source in design["bench"]["files"]]

# The C++ is built without optimization, because the build takes minutes
# and the run is short either way.
started = time.time()
build = subprocess.run(
    ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
     "--timescale", design["bench"].get("timescale", "1ns/1ps"), "--top-module", design["bench"]["top"],
     "-Mdir", str(work / "obj"), *args.model, args.cells, *args.netlist, *bench],
    capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    fail(f"Verilator build failed, see {work / 'build.log'}")
built = time.time()

period = design["clocks"][0]["period_ns"]
command = [str(work / "obj" / f"V{design['bench']['top']}"), *args.run.split(), f"+period_ns={period}"]
try:
    run = subprocess.run(command, capture_output=True, text=True, cwd=root, timeout=1800)
except subprocess.TimeoutExpired:
    fail("the run took more than 30 minutes")
log = run.stdout + run.stderr
(work / "run.log").write_text(log)
finished = time.time()

# ============================================================================
# Verdict
# ============================================================================

bench_lines = [line for line in log.splitlines() if not line.startswith("- ")]
for line in bench_lines:
    if "MBIST" in line or "BENCH FAIL" in line:
        print("  " + line)
print(f"mbist_netlist: {' '.join(command[1:])}: build {built - started:.0f} s, run {finished - built:.1f} s")
if run.returncode != 0 or "BENCH FAIL" in log or "%Error" in log or not bench_lines or bench_lines[-1] != "BENCH PASS":
    fail(f"the bench run failed, see {work / 'run.log'}")
print("MBIST NETLIST PASS")
