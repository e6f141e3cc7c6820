#!/usr/bin/env python3
# Broken scan chain case: one flop of a chain with its clock tied low
#
# Written into the build folder from the flow's netlist, for example
#   python3 tests/cases/break_scan_chain.py build/ringlet_port/place/ringlet_port.v broken/ringlet_port.v
# The scan shift check must fail on that chain and lose the walking one at that flop, and pass the others.

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--level", default=gate_netlist.PARTITION)
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--position", type=int, default=100)
args = parser.parse_args()

# Find the flop at that place in the chain
library = gate_netlist.read_modules(args.source)
for module in library.values():
    gate_netlist.connect(module, library)
chain = gate_netlist.trace_chain(library, args.level, args.chain)
if chain.problems or args.position >= chain.length:
    sys.exit(f"chain {args.chain} of {args.source} can't be broken at {args.position}: {chain.problems}")
scope, flop = chain.flops[args.position]
if scope:
    sys.exit(f"flop {args.position} of chain {args.chain} lies in {scope}, outside this netlist")

# Tie its clock low
with open(args.source) as handle:
    text = handle.read()
text = gate_netlist.rewire(text, flop.name, "CLK", "1'b0")
os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
with open(args.target, "w") as handle:
    handle.write(text)
print(f"chain {args.chain} broken at flop {args.position} {flop.name.lstrip(chr(92))}, clock tied low, in {args.target}")
