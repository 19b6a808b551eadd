#!/usr/bin/env python3
# ============================================================================
# gatelevel_tie_sram_pin.py : netlist copy with one SRAM input tied low
# ============================================================================

# Memory BIST on the netlists must fail with this copy. The default ties bit
# 40 of the payload SRAM's write data in the partition. The function never
# uses payload bits above 27, so the bench's traffic before BIST runs clean
# and only the March test sees the fault, in macros 8, 17, 26 and 35.

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--instance", default="u_payload.u_macro")
parser.add_argument("--pin", default="wdata_in")
parser.add_argument("--bit", type=int, help="one bit of a bus pin; the whole pin when left out")
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()
pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(args.instance) + r"\s*\((.*?)\);", re.M | re.S)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"gatelevel_tie_sram_pin: {len(found)} instances named {args.instance} in {args.netlist}")
body = found[0].group(0)
connection = re.search(rf"\.{args.pin}\(((?:[^()]|\([^()]*\))*)\)", body)
if not connection:
    sys.exit(f"gatelevel_tie_sram_pin: {args.instance} has no pin {args.pin}")

# A bus is connected as a concatenation, most significant bit first
signal = connection.group(1).strip()
if args.bit is None:
    tied = "1'b0"
else:
    if not (signal.startswith("{") and signal.endswith("}")):
        sys.exit(f"gatelevel_tie_sram_pin: {args.pin} of {args.instance} is not connected bit by bit")
    bits = [entry.strip() for entry in signal[1:-1].split(",")]
    if not 0 <= args.bit < len(bits):
        sys.exit(f"gatelevel_tie_sram_pin: {args.pin} has {len(bits)} bits, no bit {args.bit}")
    bits[len(bits) - 1 - args.bit] = "1'b0"
    tied = "{" + ", ".join(bit + " " if bit.startswith("\\") else bit for bit in bits) + "}"
body = body[:connection.start(1)] + tied + body[connection.end(1):]
text = text[:found[0].start()] + body + text[found[0].end():]
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text(text)
where = args.pin if args.bit is None else f"{args.pin}[{args.bit}]"
print(f"gatelevel_tie_sram_pin: {args.instance} {where} tied low in a copy of {args.netlist}")
