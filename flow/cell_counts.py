#!/usr/bin/env python3
# Cell counts of a synthesized netlist

import re
import sys

netlist, top, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

# Read cell sizes from LEF
sizes = {}
name = None
for path in lefs:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])

# Count the top module's instances by master
counts = {}
inside = False
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
with open(netlist) as handle:
    for line in handle:
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
        elif line.startswith("endmodule"):
            inside = False
        elif inside:
            match = instance.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1

groups = {"cells": [0, 0.0], "flops": [0, 0.0], "buffers and inverters": [0, 0.0], "memories": [0, 0.0],
          "partitions": [0, 0.0]}
for master, count in counts.items():
    area = count * sizes.get(master, 0.0)
    if master.startswith("RM_IHPSG13_"):
        kind = "memories"
    elif master not in sizes:
        kind = "partitions"
    else:
        groups["cells"][0] += count
        groups["cells"][1] += area
        kind = None
        if re.match(r"sg13g2_s?dfrbpq?_", master):
            kind = "flops"
        elif re.match(r"sg13g2_(buf|inv)_", master):
            kind = "buffers and inverters"
    if kind:
        groups[kind][0] += count
        groups[kind][1] += area

print(f"{top}: {netlist}")
for kind, (count, area) in groups.items():
    print(f"  {kind:22s} {count:7d}  {area / 1e6:8.3f} mm2")
