#!/usr/bin/env python3
# ============================================================================
# gatelevel_sram_stuck_bit.py : SRAM model copy with one stuck read bit
# ============================================================================

# Memory BIST on the netlists must fail with this model in place of the good
# one.

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--bit", type=int, default=200)
parser.add_argument("--value", type=int, choices=(0, 1), default=1)
args = parser.parse_args()

text = pathlib.Path(args.model).read_text()
read = "      rd_out <= read_word;\n"
if text.count(read) != 1:
    sys.exit(f"gatelevel_sram_stuck_bit: no single read register in {args.model}")
text = text.replace(read, f"      read_word[{args.bit}] = 1'b{args.value};\n" + read)
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text(text)
print(f"gatelevel_sram_stuck_bit: {args.model} with read bit {args.bit} stuck at {args.value}")
