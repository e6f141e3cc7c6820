# Clock tree and utilization measurement

import argparse
import os
import re
import sys

# Insertion delay and skew of each clock, in ns, from the Tonopah-MRB specification's targets
CLOCK_TARGETS = {"clk_core": (5.1, 0.7), "rclk": (4.6, 0.5), "hclk": (2.7, 0.5)}
RINGLET_CLOCKS = ["rclk0", "rclk1", "rclk2", "rclk3"]
UTILIZATION_PCT = 62.0
UTILIZATION_BAND_PCT = 5.0
CORNERS = ["slow", "fast"]
PARTITIONS = 4
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")
KIT_MACRO = re.compile(r"^RM_IHPSG13_")

rows = []


def row(item, target, measured, ok):
    # A figure that could not be measured never passes
    verdict = "FAIL" if measured is None or not ok else "PASS"
    rows.append((item, target, measured if measured is not None else "not measured", verdict))


def read_targets(path):
    # Read 'clock insertion_ns skew_ns' lines
    targets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in CLOCK_TARGETS:
                sys.exit(f"clock tree: {path}: cannot read '{line.strip()}'")
            targets[words[0]] = (float(words[1]), float(words[2]))
    missing = set(CLOCK_TARGETS) - set(targets)
    if missing:
        sys.exit(f"clock tree: {path} gives no target for {', '.join(sorted(missing))}")
    return targets


def read_latency(flat, corner, stages):
    # Return {clock: (earliest, latest)} over both levels, or the reason there is none
    path = os.path.join(flat, f"func_{corner}", "latency.txt")
    if not os.path.exists(path):
        return None, f"no flat timing at the {corner} corner"
    found = {}
    with open(path) as handle:
        handle.readline()
        ran = dict(word.split("=", 1) for word in handle.readline().split()[2:])
        for level, stage in stages.items():
            if ran.get(level) != stage:
                return None, f"flat timing ran on {level} at {ran.get(level)}, not {stage}"
        if ran.get("propagated") != "1":
            return None, "clocks are ideal, since a level has no clock tree"
        for line in handle:
            words = line.split()
            if len(words) >= 6 and words[2] == "all":
                found[words[0]] = (float(words[4]), float(words[5]))
    return found, None


def measure_clocks(flat, stages, targets):
    latencies = {}
    reasons = []
    for corner in CORNERS:
        found, reason = read_latency(flat, corner, stages)
        print(f"clock tree: {corner} corner: {reason or 'read'}", flush=True)
        if found is None:
            reasons.append(reason)
        else:
            latencies[corner] = found
    for target_name, (insertion_limit, skew_limit) in targets.items():
        clocks = RINGLET_CLOCKS if target_name == "rclk" else [target_name]
        for clock in clocks:
            insertion = None
            skew = None
            if len(latencies) == len(CORNERS) and all(clock in found for found in latencies.values()):
                insertion = max((found[clock][1], corner) for corner, found in latencies.items())
                skew = max((found[clock][1] - found[clock][0], corner) for corner, found in latencies.items())
            row(f"{clock} insertion delay", f"at most {insertion_limit:.2f} ns",
                insertion and f"{insertion[0]:.3f} ns ({insertion[1]})", insertion and insertion[0] <= insertion_limit)
            row(f"{clock} skew", f"at most {skew_limit:.2f} ns",
                skew and f"{skew[0]:.3f} ns ({skew[1]})", skew and skew[0] <= skew_limit)
    return reasons


def read_lef_sizes(paths):
    # Return {master: (width, height)} and {site: (width, height)} in um
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            name = None
            kind = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    (masters if kind == "MACRO" else sites)[name] = size
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters, sites


def read_layout(path, masters, sites):
    # Return cell and kit macro areas, the area of hardened blocks, and the core area, in um2
    cells = 0.0
    macros = 0.0
    blocks = 0.0
    rows_box = None
    unit = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                unit = float(words[words.index("MICRONS") + 1])
            elif words[0] == "ROW":
                x, y = float(words[3]) / unit, float(words[4]) / unit
                width, height = sites[words[2]]
                count_x, count_y = int(words[7]), int(words[9])
                box = (x, y, x + width * count_x, y + height * count_y)
                rows_box = box if rows_box is None else (min(rows_box[0], box[0]), min(rows_box[1], box[1]),
                                                          max(rows_box[2], box[2]), max(rows_box[3], box[3]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                master = words[2]
                if master not in masters:
                    sys.exit(f"clock tree: {path}: no LEF gives the size of {master}")
                area = masters[master][0] * masters[master][1]
                if KIT_MACRO.match(master):
                    macros += area
                elif master in ("ringlet_port",):
                    blocks += area
                elif not NOT_COUNTED.match(master):
                    cells += area
    if rows_box is None:
        sys.exit(f"clock tree: {path} has no rows")
    core = (rows_box[2] - rows_box[0]) * (rows_box[3] - rows_box[1])
    return cells, macros, blocks, core


def measure_utilization(port_def, top_def, lefs):
    low = UTILIZATION_PCT - UTILIZATION_BAND_PCT
    high = UTILIZATION_PCT + UTILIZATION_BAND_PCT
    target = f"{low:.0f} to {high:.0f}%"
    missing = [path for path in (port_def, top_def) if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"clock tree: layout {path} is missing", flush=True)
        row("ringlet_port utilization", target, None, False)
        row("tonopah_mrb utilization", target, None, False)
        row("flat utilization", target, None, False)
        return
    masters, sites = read_lef_sizes(lefs)
    print(f"clock tree: reading {port_def}", flush=True)
    port_cells, port_macros, _, port_core = read_layout(port_def, masters, sites)
    print(f"clock tree: reading {top_def}", flush=True)
    top_cells, top_macros, top_blocks, top_core = read_layout(top_def, masters, sites)

    # Count each level's cells and SRAMs over the core left to it, and both levels over the top's core
    port = 100 * (port_cells + port_macros) / port_core
    top = 100 * (top_cells + top_macros) / (top_core - top_blocks)
    flat = 100 * (top_cells + top_macros + PARTITIONS * (port_cells + port_macros)) / top_core
    for name, value in (("ringlet_port", port), ("tonopah_mrb", top), ("flat", flat)):
        row(f"{name} utilization", target, f"{value:.1f}%", low <= value <= high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--port-stage", required=True)
    parser.add_argument("--top-stage", required=True)
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--targets", help="file of 'clock insertion_ns skew_ns' lines in place of the targets")
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()

    targets = read_targets(args.targets) if args.targets else CLOCK_TARGETS
    stages = {"ringlet_port": args.port_stage, "tonopah_mrb": args.top_stage}
    print(f"clock tree: ringlet_port at {args.port_stage}, tonopah_mrb at {args.top_stage}", flush=True)
    reasons = measure_clocks(args.flat, stages, targets)
    measure_utilization(args.port_def, args.top_def, args.lef)

    # Print the table of targets and figures
    widths = [max(len(str(entry[column])) for entry in rows + [("item", "target", "measured", "verdict")])
              for column in range(4)]
    lines = ["Clock trees and utilization, ringlet_port at %s, tonopah_mrb at %s" % (args.port_stage, args.top_stage), ""]
    for entry in [("item", "target", "measured", "verdict")] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(entry, widths)).rstrip())
    for reason in sorted(set(reasons)):
        lines.append(f"not measured: {reason}")
    failed = sum(1 for entry in rows if entry[3] != "PASS")
    lines.append("")
    lines.append(f"{failed} of {len(rows)} targets missed or not measured")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
