#!/usr/bin/env python3
# ============================================================================
# gatelevel_invert_flop_d.py : netlist copy with one flop's D inverted
# ============================================================================

# The capture check must fail on the copy in every partition and only there.
# The default flop is a copy of the incoming snoop address bit 4, which
# loads the partition pin every cycle without a clock gate, so its expected
# state after capture is always known and the inverted one never matches.
# A cut D would read a constant and match by chance half of the time.

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--flop", default="match_addr_q[270]$_DFF_P_")
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()
pattern = re.compile(r"^\s*SDFH\w+\s+\\?" + re.escape(args.flop) + r"\s*\((.*?)\);", re.M | re.S)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"gatelevel_invert_flop_d: {len(found)} scan flops named {args.flop} in {args.netlist}")
body = found[0].group(0)
data = re.search(r"\.D\(([^()]*)\)", body)
if not data:
    sys.exit(f"gatelevel_invert_flop_d: {args.flop} has no D net")
net = data.group(1).strip()
body = body[:data.start(1)] + "capture_fault_d" + body[data.end(1):]

added = f"""
 wire capture_fault_d;
 INVx1_ASAP7_75t_R capture_fault_inverter (.A({net} ),
    .Y(capture_fault_d));
"""
text = text[:found[0].start()] + added + body + text[found[0].end():]
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text(text)
print(f"gatelevel_invert_flop_d: {args.flop} D ({net}) inverted in a copy of {args.netlist}")
