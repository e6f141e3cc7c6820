# Clock tree measurement
# Utilization is held by the floorplan check, at the start of placement.

import argparse
import os
import sys

# Insertion delay and skew of each clock, in ns, from the Tonopah-MRB specification's targets
CLOCK_TARGETS = {"clk_core": (5.1, 0.7), "rclk": (4.6, 0.5), "hclk": (2.7, 0.5)}
RINGLET_CLOCKS = ["rclk0", "rclk1", "rclk2", "rclk3"]
CORNERS = ["slow", "fast"]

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--port-stage", required=True)
    parser.add_argument("--top-stage", required=True)
    parser.add_argument("--targets", help="file of 'clock insertion_ns skew_ns' lines in place of the targets")
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()

    targets = read_targets(args.targets) if args.targets else CLOCK_TARGETS
    stages = {"ringlet_port": args.port_stage, "tonopah_mrb": args.top_stage}
    print(f"clock tree: ringlet_port at {args.port_stage}, tonopah_mrb at {args.top_stage}", flush=True)
    reasons = measure_clocks(args.flat, stages, targets)

    # Print the table of targets and figures
    widths = [max(len(str(entry[column])) for entry in rows + [("item", "target", "measured", "verdict")])
              for column in range(4)]
    lines = ["Clock trees, ringlet_port at %s, tonopah_mrb at %s" % (args.port_stage, args.top_stage), ""]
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
