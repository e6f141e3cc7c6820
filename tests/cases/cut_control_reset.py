#!/usr/bin/env python3
# Unknown control output case: the flop behind one output with its reset tied off
#
# Written into the build folder from the flow's netlist, for example
#   python3 tests/cases/cut_control_reset.py build/ringlet_port/place/ringlet_port.v cut/ringlet_port.v
# The four-state check must then find that output unknown after reset.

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
parser.add_argument("--output", default="port_up")
args = parser.parse_args()

# Find the flop that drives the output through buffers and inverters
library = gate_netlist.read_modules(args.source)
for module in library.values():
    gate_netlist.connect(module, library)
module = library[args.level]
net = args.output
for _ in range(64):
    kind, owner, pin = module.drivers.get(net, (None, None, None))
    if kind == "assign":
        net = owner
    elif kind == "pin" and (gate_netlist.BUFFER.match(owner.cell) or gate_netlist.INVERTER.match(owner.cell)):
        net = gate_netlist.pin_net(owner, "A")
    else:
        break
if kind != "pin" or not gate_netlist.SCAN_FLOP.match(owner.cell):
    sys.exit(f"{args.output} is not driven from a flop through buffers and inverters")

# Tie its reset off
with open(args.source) as handle:
    text = handle.read()
text = gate_netlist.rewire(text, owner.name, "RESET_B", "1'b1")
os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
with open(args.target, "w") as handle:
    handle.write(text)
print(f"{args.output} driven by {owner.name.lstrip(chr(92))}, reset tied off, in {args.target}")
