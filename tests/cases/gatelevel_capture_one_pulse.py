#!/usr/bin/env python3
# ============================================================================
# gatelevel_capture_one_pulse.py : top netlist copy, one capture pulse
# ============================================================================

# The capture check must fail on the copy and name the domain. The enable
# of one domain gate is ANDed with its own value one clk cycle earlier,
# inverted. Shift enables are one-hot and pass unchanged, but of the two
# capture cycles with every enable set only the first opens the gate.

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--gate", default="u_cg_bank2.u_icg")
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()
pattern = re.compile(r"^\s*ICG\w+\s+\\?" + re.escape(args.gate) + r"\s*\((.*?)\);", re.M | re.S)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"gatelevel_capture_one_pulse: {len(found)} clock gates named {args.gate} in {args.netlist}")
body = found[0].group(0)
enable = re.search(r"\.ENA\(([^()]*)\)", body)
if not enable:
    sys.exit(f"gatelevel_capture_one_pulse: {args.gate} has no ENA net")
net = enable.group(1).strip()
body = body[:enable.start(1)] + "capture_fault_enable" + body[enable.end(1):]

added = f"""
 wire capture_fault_previous_n;
 wire capture_fault_enable;
 DFFHQNx1_ASAP7_75t_R capture_fault_flop (.CLK(clk),
    .D({net} ),
    .QN(capture_fault_previous_n));
 AND2x2_ASAP7_75t_R capture_fault_and (.A({net} ),
    .B(capture_fault_previous_n),
    .Y(capture_fault_enable));
"""
text = text[:found[0].start()] + added + body + text[found[0].end():]
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text(text)
print(f"gatelevel_capture_one_pulse: {args.gate} ENA ({net}) passes only the first of two set cycles "
      f"in a copy of {args.netlist}")
