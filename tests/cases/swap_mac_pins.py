#!/usr/bin/env python3
# Swap the places of two pins in a DEF

import argparse
import re

parser = argparse.ArgumentParser(description="Write a copy of a DEF with the places of two pins swapped.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--first", default="mac0_rx_data[0]")
parser.add_argument("--second", default="mac0_rx_data[1]")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pins = text[start:end]

# Find each pin's placement statement
places = {}
for name in (args.first, args.second):
    match = re.search(r"\n    - " + re.escape(name) + r" .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \S+)", pins, re.S)
    if not match:
        raise SystemExit(f"swap_mac_pins: no placed pin {name}")
    places[name] = match

# Swap the two placements, the later one first so that offsets stay valid
first, second = sorted(places.values(), key=lambda match: match.start(1))
pins = (pins[:first.start(1)] + second.group(1) + pins[first.end(1):second.start(1)] + first.group(1)
        + pins[second.end(1):])
with open(args.target, "w") as handle:
    handle.write(text[:start] + pins + text[end:])
print(f"swapped {args.first} and {args.second} into {args.target}")
