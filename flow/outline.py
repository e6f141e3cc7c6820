#!/usr/bin/env python3
# Outline from synthesized area

import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Scan flops that replace each plain flop before placement
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_sizes(lefs):
    sizes = {}
    name = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_netlist(path, sizes, top):
    # Count the instances of the top module by master
    counts = {}
    inside = False
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = instance.match(line) if inside else None
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# The partition's FIFOs stand in R0 with their pins south, its queues mirrored with their pins north
PORT_PINS_SOUTH = ("RM_IHPSG13_2P_",)


def area_of(counts, sizes, halo, pin_halo, blocks=(), pins_south=()):
    # Return standard-cell area, macro area, the scan flops' extra area, flops, and the macros' keep-outs
    cells = 0.0
    macros = 0.0
    keep_out = 0.0
    scan = 0.0
    flops = 0
    for master, count in counts.items():
        if master in blocks:
            continue
        if master not in sizes:
            sys.exit(f"outline: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13_"):
            macros += count * width * height
            # The pin edge is one of the long edges, and a macro with its pins south keeps the wide margin north too
            far_side = pin_halo if any(master.startswith(prefix) for prefix in pins_south) else halo
            keep_out += count * (width + 2 * halo) * (height + far_side + pin_halo)
        else:
            cells += count * width * height
        if master in SCAN_TWIN:
            twin = sizes[SCAN_TWIN[master]]
            scan += count * (twin[0] * twin[1] - width * height)
            flops += count
    return cells, macros, scan, flops, keep_out


def snap(value, grid, up=True):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 4)


def solve(args, port, top):
    # Utilization is the standard-cell area, scan flops included, over the core less the macros and their halos
    utilization = args.utilization / 100.0
    top_utilization = (args.top_utilization or args.utilization) / 100.0
    port_need = (port["cells"] + port["scan"]) / utilization + port["keep_out"]
    top_need = (top["cells"] + top["scan"]) / top_utilization + top["keep_out"]

    # Grow the die a row at a time until the top's own cells fit beside the partitions
    die_height = snap(math.sqrt((top_need + args.copies * port_need) / 4.0), ROW_HEIGHT)
    while True:
        die_width = snap(4.0 * die_height, SITE_WIDTH)
        row_width = die_width - 2 * args.top_margin_x

        # Keep one partition plus the channel a whole number of strap pitches wide
        multiple = math.floor((row_width + args.channel) / (2 * args.strap_pitch))
        port_width = round(multiple * args.strap_pitch - args.channel, 4)
        port_core_width = port_width - 2 * args.port_margin_x
        port_core_height = snap(port_need / port_core_width, ROW_HEIGHT)
        port_height = round(port_core_height + 2 * args.port_margin_y, 4)
        core_area = row_width * (die_height - 2 * args.top_margin_y)
        spine = die_height - 2 * args.top_margin_y - 2 * args.band - 2 * port_height
        partition_keep_out = (port_width + 2 * args.partition_halo) * (port_height + 2 * args.partition_halo)
        if core_area - args.copies * partition_keep_out >= top_need and spine >= args.min_spine:
            break
        die_height = round(die_height + ROW_HEIGHT, 4)

    core_width = die_width - 2 * args.top_margin_x
    core_height = die_height - 2 * args.top_margin_y
    spine = core_height - 2 * args.band - 2 * port_height
    top_core = core_width * core_height
    port_core = port_core_width * port_core_height
    port_placeable = port_core - port["keep_out"]
    top_placeable = top_core - args.copies * partition_keep_out - top["keep_out"]
    flat_cells = top["cells"] + top["scan"] + args.copies * (port["cells"] + port["scan"])
    return {
        "PORT_DIE_WIDTH": port_width,
        "PORT_DIE_HEIGHT": port_height,
        "PORT_MARGIN_X": args.port_margin_x,
        "PORT_MARGIN_Y": args.port_margin_y,
        "PORT_CORE_RIGHT": round(port_width - args.port_margin_x, 4),
        "PORT_CORE_TOP": round(port_height - args.port_margin_y, 4),
        "TOP_DIE_WIDTH": die_width,
        "TOP_DIE_HEIGHT": die_height,
        "TOP_MARGIN_X": args.top_margin_x,
        "TOP_MARGIN_Y": args.top_margin_y,
        "TOP_CORE_RIGHT": round(die_width - args.top_margin_x, 4),
        "TOP_CORE_TOP": round(die_height - args.top_margin_y, 4),
        "PORT_CHANNEL": args.channel,
        "PORT_BAND": args.band,
        "SPINE_HEIGHT": round(spine, 4),
        "STRAP_PITCH": args.strap_pitch,
    }, {
        "partition utilization": 100 * (port["cells"] + port["scan"]) / port_placeable,
        "top utilization": 100 * (top["cells"] + top["scan"]) / top_placeable,
        "flat utilization": 100 * flat_cells / (top_placeable + args.copies * port_placeable),
        "die area mm2": die_width * die_height / 1e6,
        "flat standard-cell area with scan mm2": flat_cells / 1e6,
        "flat macro keep-outs mm2": (top["keep_out"] + args.copies * port["keep_out"]) / 1e6,
    }


def sweep(args, sizes, top):
    # Fit partition area to the meter contexts, and find the most that fit the die limit
    points = []
    for sample in args.sample:
        contexts, path = sample.split("=", 1)
        cells, macros, scan, flops, keep_out = area_of(read_netlist(path, sizes, "ringlet_port"), sizes, args.port_halo, args.pin_halo, pins_south=PORT_PINS_SOUTH)
        count = sum(read_netlist(path, sizes, "ringlet_port").values())
        points.append((int(contexts), cells + scan, keep_out, count))
        print(f"METER_CONTEXTS {contexts}: {count} instances, cells with scan {(cells + scan) / 1e6:.3f} mm2")
    points.sort()
    (low, low_area, keep_out, low_count), (high, high_area, _, high_count) = points[0], points[-1]
    slope = (high_area - low_area) / (high - low)
    count_slope = (high_count - low_count) / (high - low)
    print(f"each context adds {slope:.0f} um2 and {count_slope:.0f} instances to a partition")
    best = None
    for contexts in range(8, 37):
        area = low_area + slope * (contexts - low)
        port = {"cells": area, "scan": 0.0, "keep_out": keep_out}
        settings, figures = solve(args, port, top)
        fits = figures["die area mm2"] <= args.die_limit
        print(f"  {contexts:2d} contexts: flat cells {figures['flat standard-cell area with scan mm2']:.3f} mm2"
              f" at {figures['flat utilization']:.1f}%,"
              f" die {figures['die area mm2']:.3f} mm2{'' if fits else ' (over)'}")
        if fits:
            best = contexts
    if best is None:
        print(f"no METER_CONTEXTS from 8 to 36 keeps the flat {args.utilization:g}% outline within {args.die_limit} mm2")
    else:
        print(f"largest METER_CONTEXTS within {args.die_limit} mm2: {best}")


def main():
    parser = argparse.ArgumentParser(description="Derive both levels' outlines from synthesized area.")
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--top-utilization", type=float, help="the top's own, where it differs from the partition's")
    parser.add_argument("--die-limit", type=float, default=7.0, help="mm2")
    parser.add_argument("--channel", type=float, default=19.68)
    parser.add_argument("--band", type=float, default=15.12)
    parser.add_argument("--port-halo", type=float, default=4.0, help="the partition's macro keep-out off the pin edge, um")
    parser.add_argument("--memory-halo", type=float, default=4.0, help="the top's memory keep-out off the pin edge, um")
    parser.add_argument("--pin-halo", type=float, default=10.0, help="every memory's keep-out on its pin edge, um")
    parser.add_argument("--partition-halo", type=float, default=2.0, help="the partitions' halo at the top, um")
    parser.add_argument("--min-spine", type=float, default=230.0, help="room for the spine's macros, um")
    parser.add_argument("--strap-pitch", type=float, default=72.96)
    parser.add_argument("--port-margin-x", type=float, default=3.84)
    parser.add_argument("--port-margin-y", type=float, default=3.78)
    parser.add_argument("--top-margin-x", type=float, default=3.84)
    parser.add_argument("--top-margin-y", type=float, default=3.78)
    parser.add_argument("--sample", action="append", default=[], metavar="N=NETLIST",
                        help="the partition synthesized at METER_CONTEXTS N, twice or more for the sizing table")
    parser.add_argument("--output", help="make include to write")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    port_counts = read_netlist(args.port_netlist, sizes, "ringlet_port")
    top_counts = read_netlist(args.top_netlist, sizes, "tonopah_mrb")
    names = ("cells", "macros", "scan", "flops", "keep_out")
    port = dict(zip(names, area_of(port_counts, sizes, args.port_halo, args.pin_halo, pins_south=PORT_PINS_SOUTH)))
    top = dict(zip(names, area_of(top_counts, sizes, args.memory_halo, args.pin_halo, blocks=("ringlet_port",), pins_south=("RM_IHPSG13_",))))
    port["count"] = sum(port_counts.values())
    top["count"] = sum(count for master, count in top_counts.items() if master != "ringlet_port")

    for name, level in (("ringlet_port", port), ("tonopah_mrb", top)):
        print(f"{name}: {level['count']} instances, {level['flops']} flops, cells {level['cells'] / 1e6:.3f} mm2,"
              f" scan {level['scan'] / 1e6:.3f} mm2, macros {level['macros'] / 1e6:.3f} mm2,"
              f" macros with halos {level['keep_out'] / 1e6:.3f} mm2")

    settings, figures = solve(args, port, top)
    for name, value in figures.items():
        print(f"{name}: {value:.3f}")
    limit = figures["die area mm2"] <= args.die_limit
    print(f"die {settings['TOP_DIE_WIDTH']:.2f} x {settings['TOP_DIE_HEIGHT']:.2f} um,"
          f" {'within' if limit else 'over'} the {args.die_limit} mm2 limit")
    print(f"partition {settings['PORT_DIE_WIDTH']:.2f} x {settings['PORT_DIE_HEIGHT']:.2f} um,"
          f" spine {settings['SPINE_HEIGHT']:.2f} um")

    if args.sample:
        sweep(args, sizes, top)

    if not args.output:
        return
    with open(args.output, "w") as handle:
        handle.write("# Outline derived from synthesized area by flow/outline.py\n")
        for name, value in settings.items():
            handle.write(f"export {name} = {value:g}\n")


main()
