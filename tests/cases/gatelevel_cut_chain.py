#!/usr/bin/env python3
# ============================================================================
# gatelevel_cut_chain.py : netlist copy with one scan link opened
# ============================================================================

# The scan flush must fail on the copy and name the chain. The link is cut
# at the scan input of the chain's middle flop, which is left unconnected.

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--chain", type=int, default=5)
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")

# Loads of every net by instance and pin
loads = {}
cells = {}
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2)
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict((pin, net.strip()) for pin, net in connection.findall(match.group(3)))
    cells[name] = (cell, pins, match)
    for pin, net in pins.items():
        if pin in ("A", "SI"):
            loads.setdefault(net, []).append((name, pin))

# Walk the chain from its port to the scan flops, through any buffer or
# inverter tree on the way
def next_flop(net):
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins, _ = cells[name]
            if pin == "SI":
                found.append(name)
            elif re.match(r"(BUF|HB|INV)", cell):
                pending.append(pins.get("Y"))
    return found


chain = []
net = f"scan_in[{args.chain}]"
while True:
    found = next_flop(net)
    if len(found) != 1:
        break
    chain.append(found[0])
    net = cells[found[0]][1].get("QN")
if len(chain) < 3:
    sys.exit(f"gatelevel_cut_chain: chain {args.chain} has {len(chain)} flops in {args.netlist}")

victim = chain[len(chain) // 2]
_, pins, match = cells[victim]
body = match.group(0)
cut = re.sub(r"\.SI\([^()]*\)", ".SI()", body)
text = text[:match.start()] + cut + text[match.end():]
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text(text)
print(f"gatelevel_cut_chain: chain {args.chain} ({len(chain)} flops) cut at flop {len(chain) // 2 + 1}, "
      f"{victim.strip()} SI was {pins['SI']}")
