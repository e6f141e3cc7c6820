#!/usr/bin/env python3
# Area by unit of a synthesized level

import argparse
import re
import sys

# Scan flops that replace each plain flop before placement
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
FLOP = re.compile(r"sg13g2_s?dfrbpq?_")

# Units of each level, by instance path with the generate indexes left out
# The longest path that fits an instance decides its unit. Instances that fit none are the level's own.
UNITS = {
    "ringlet_port": [
        ("rp_rx_check", ["u_rx_check"]),
        ("rp_rx_status_fifo", ["u_rx_status_fifo"]),
        ("rp_ingress", ["u_ingress"]),
        ("rp_meter with rp_meter_bucket", ["u_meter"]),
        ("rp_config", ["u_config"]),
        ("rp_egress, own logic", ["u_egress"]),
        ("rp_egress_lane (2)", ["u_egress.g_lane"]),
        ("rp_queue_desc (4)", ["u_egress.g_queue"]),
        ("rp_queue_port (3)", ["u_egress.u_port_a", "u_egress.u_port_b", "u_egress.u_port_c"]),
        ("queue memory wrappers (3)", ["u_egress.u_queue_a", "u_egress.u_queue_b", "u_egress.u_queue_c"]),
        ("rp_sched", ["u_egress.u_sched"]),
        ("rp_shaper", ["u_egress.u_shaper"]),
        ("rp_tx_rewrite", ["u_egress.u_rewrite"]),
        ("rp_mac_tx", ["u_mac_tx"]),
        ("cdc_fifo_256x32 (rx and tx)", ["u_rx_fifo", "u_tx_fifo"]),
        ("reset and bit synchronizers, clock mux and gate",
         ["u_core_reset", "u_datapath_reset", "u_toggle_reset", "u_crossing_reset", "u_ringlet_reset",
          "u_request_sync", "u_rclk_mux", "u_datapath_gate"]),
        ("rp_port_ctrl", ["u_port_ctrl"]),
        ("rp_stop_detect", ["u_stop_detect"]),
        ("rp_drop_events", ["u_drop_events"]),
        ("rp_status_sync", ["u_status_sync"]),
    ],
    "tonopah_mrb": [
        ("ahb_slave", ["u_ahb_slave"]),
        ("register_block", ["u_register_block"]),
        ("config_relay", ["u_config_relay"]),
        ("forwarding_engine", ["u_forwarding_engine"]),
        ("frame_switch, own logic", ["u_frame_switch"]),
        ("ingress_buffer (4)", ["u_frame_switch.g_source.u_buffer"]),
        ("egress_arbiter (4)", ["u_frame_switch.g_egress.u_arbiter"]),
        ("event_counters", ["u_event_counters"]),
        ("reset synchronizers and clock muxes",
         ["u_west_reset", "u_centre_reset", "u_counter_reset", "u_fabric_reset", "u_fabric_core_reset",
          "u_core_clock_mux", "u_fabric_clock_mux"]),
    ],
}
OWN = "level's own logic (port buffers, ties, glue)"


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
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_instances(path, top):
    # List (master, instance) of the top module of a flat netlist whose names carry their paths
    instances = []
    inside = False
    instance = re.compile(r"^  ([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside or not line.startswith("  ") or line.startswith("   "):
                continue
            words = line.split()
            if words[0] in ("input", "output", "inout", "wire", "assign", ");"):
                continue
            match = instance.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"area_units: cannot read the line {line.strip()!r} of {path}")
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        sys.exit(f"area_units: no instances of {top} in {path}")
    return instances


def split_name(name):
    # Split a flat name into its levels, keeping dots inside brackets
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def unindexed(level):
    return re.sub(r"\[[^\]]*\]", "", level)


def register_group(name):
    # Name a register bit's word, with generate and bit indexes as [*]
    levels = split_name(name)
    word = re.sub(r"\$.*$", "", levels[-1])
    word = re.sub(r"(\[[^\]]*\])+$", "", word)
    path = [re.sub(r"\[[^\]]*\]", "[*]", level) for level in levels[:-1]]
    return ".".join(path + [word])


def measure(netlist, top, sizes):
    units = UNITS[top]
    prefixes = []
    for unit, paths in units:
        for path in paths:
            prefixes.append((path.split("."), unit))
    prefixes.sort(key=lambda item: -len(item[0]))

    figures = {unit: {"cells": 0, "flops": 0, "area": 0.0, "scan": 0.0, "macros": 0, "macro_area": 0.0}
               for unit, _ in units + [(OWN, [])]}
    groups = {}
    boxes = 0
    for master, name in read_instances(netlist, top):
        levels = split_name(name)
        path = [unindexed(level) for level in levels[:-1]]
        unit = OWN
        for prefix, candidate in prefixes:
            if path[:len(prefix)] == prefix:
                unit = candidate
                break
        if master == "ringlet_port":
            boxes += 1
            continue
        if master not in sizes:
            sys.exit(f"area_units: no LEF size for {master}")
        if master.startswith("RM_IHPSG13_"):
            figures[unit]["macros"] += 1
            figures[unit]["macro_area"] += sizes[master]
            continue
        entry = figures[unit]
        entry["cells"] += 1
        entry["area"] += sizes[master]
        entry["scan"] += sizes[master]
        if FLOP.match(master):
            entry["flops"] += 1
            if master in SCAN_TWIN:
                entry["scan"] += sizes[SCAN_TWIN[master]] - sizes[master]
            key = (unit, register_group(name))
            group = groups.setdefault(key, [0, 0.0])
            group[0] += 1
            group[1] += sizes.get(SCAN_TWIN.get(master, master))

    empty = [unit for unit, _ in units if figures[unit]["cells"] == 0 and figures[unit]["macros"] == 0]
    if empty:
        sys.exit(f"area_units: no instance of {', '.join(empty)} in {netlist}")
    return figures, groups, boxes


def read_flat_counts(path):
    # Cells, flops and area of the flat synthesis, as flow/cell_counts.py writes them
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+(cells|flops)\s+(\d+)\s+([\d.]+) mm2$", line)
            if match:
                counts[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    if set(counts) != {"cells", "flops"}:
        sys.exit(f"area_units: no cell and flop lines in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cells, registers and area by unit of a synthesized level.")
    parser.add_argument("--netlist", required=True, help="flat netlist whose names begin with their paths")
    parser.add_argument("--top", required=True, choices=sorted(UNITS))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flat-counts", help="counts.txt of the level's flat synthesis, to compare the sum with")
    parser.add_argument("--sample", metavar="N=NETLIST",
                        help="the same level at another METER_CONTEXTS, for the cost of a context by unit")
    parser.add_argument("--contexts", type=int, default=8, help="METER_CONTEXTS of --netlist")
    parser.add_argument("--groups", type=int, default=12, help="largest register groups to list")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    if not sizes:
        sys.exit("area_units: no cell sizes read, give the cell and macro LEF files")
    figures, groups, boxes = measure(args.netlist, args.top, sizes)

    # Print the unit table
    total_scan = sum(entry["scan"] for entry in figures.values())
    print(f"{args.top}: {args.netlist}")
    print(f"{'unit':50s} {'cells':>7s} {'regs':>6s} {'um2':>10s} {'um2 scan':>10s} {'share':>6s} {'SRAMs':>5s}")
    totals = {"cells": 0, "flops": 0, "area": 0.0, "scan": 0.0, "macros": 0, "macro_area": 0.0}
    for unit, entry in figures.items():
        for key in totals:
            totals[key] += entry[key]
        print(f"{unit:50s} {entry['cells']:7d} {entry['flops']:6d} {entry['area']:10.0f} {entry['scan']:10.0f}"
              f" {100 * entry['scan'] / total_scan:5.1f}% {entry['macros']:5d}")
    print(f"{'sum':50s} {totals['cells']:7d} {totals['flops']:6d} {totals['area']:10.0f} {totals['scan']:10.0f}"
          f" {100.0:5.1f}% {totals['macros']:5d}")
    print(f"macro area {totals['macro_area'] / 1e6:.3f} mm2, partition black boxes {boxes}")

    # Compare with the flat synthesis
    if args.flat_counts:
        flat = read_flat_counts(args.flat_counts)
        for key, label, value in (("cells", "cells", totals["cells"]), ("flops", "registers", totals["flops"])):
            reference = flat[key][0]
            print(f"flat {label} {reference}, by unit {value}, difference {100 * (value - reference) / reference:+.1f}%")
        reference = flat["cells"][1]
        print(f"flat area {reference:.3f} mm2 without scan, by unit {totals['area'] / 1e6:.3f} mm2,"
              f" difference {100 * (totals['area'] / 1e6 - reference) / reference:+.1f}%"
              f" (the flat figure is rounded to 0.001 mm2)")

    # List the largest register groups
    print(f"largest register groups (bits, um2 with scan):")
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for (unit, name), (bits, area) in ranked[:args.groups]:
        print(f"  {bits:6d} {area:10.0f}  {name}  [{unit}]")

    # Cost of a meter context by unit
    if args.sample:
        contexts, path = args.sample.split("=", 1)
        contexts = int(contexts)
        other, _, _ = measure(path, args.top, sizes)
        steps = contexts - args.contexts
        print(f"each context from METER_CONTEXTS {args.contexts} to {contexts}, by unit (cells, regs, um2 scan):")
        change = {"cells": 0.0, "flops": 0.0, "scan": 0.0}
        for unit in figures:
            delta = {key: (other[unit][key] - figures[unit][key]) / steps for key in change}
            for key in change:
                change[key] += delta[key]
            if any(abs(value) >= 0.5 for value in delta.values()):
                print(f"  {unit:50s} {delta['cells']:8.1f} {delta['flops']:7.1f} {delta['scan']:9.0f}")
        print(f"  {'sum':50s} {change['cells']:8.1f} {change['flops']:7.1f} {change['scan']:9.0f}")


main()
