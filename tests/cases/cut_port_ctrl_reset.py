#!/usr/bin/env python3
# Port controller out of reset: every flop of one instance with its reset tied off
#
# Written into the build folder from the partition's netlist, for example
#   python3 tests/cases/cut_port_ctrl_reset.py build/ringlet_port/final/ringlet_port.v cut/ringlet_port.v
# The figure check must then fail on the stop and restart run.

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402

RESET_PINS = ["RESET_B"]

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--level", default=gate_netlist.PARTITION)
parser.add_argument("--instance", default="u_port_ctrl")
args = parser.parse_args()

# Find the instance's flops in the flat netlist
library = gate_netlist.read_modules(args.source)
if args.level not in library:
    sys.exit(f"{args.source} does not define {args.level}")
prefix = args.instance + "."
flops = []
for instance in library[args.level].instances.values():
    if not instance.name.lstrip("\\").startswith(prefix):
        continue
    pins = [pin for pin in RESET_PINS if pin in instance.pins]
    if pins:
        flops.append((instance.name, pins[0]))
if not flops:
    sys.exit(f"no flop with a reset pin under {args.instance} in {args.source}")

# Tie each reset inactive
with open(args.source) as handle:
    text = handle.read()
for name, pin in flops:
    text = gate_netlist.rewire(text, name, pin, "1'b1")
os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
with open(args.target, "w") as handle:
    handle.write(text)
print(f"{len(flops)} flops of {args.instance} with their reset tied off, in {args.target}")
