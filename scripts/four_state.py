#!/usr/bin/env python3
# Four-state reset simulation of a level's netlist or RTL

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tb", "netlist")
UNKNOWN = re.compile(r"^X (\S+) ns (\S+) = (\S+)")
CHECKED = re.compile(r"^FOUR_STATE checked (\d+) outputs in (\d+) samples")
SUMMARY = re.compile(r"^FOUR_STATE unknown (\S+) in (\d+) of (\d+) samples, first at (\S+) ns")


def main():
    parser = argparse.ArgumentParser(description="Reset a level from an unknown state and check its control outputs")
    parser.add_argument("--level", required=True, choices=[gate_netlist.PARTITION, gate_netlist.TOP])
    parser.add_argument("--source", required=True, choices=["netlist", "rtl"])
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files of the level, for --source rtl")
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="", help="stage of the netlists; the latest present when empty")
    parser.add_argument("--netlist", help="the level's netlist, in place of the flow's")
    parser.add_argument("--partition-netlist", help="the partition's netlist for the top, in place of the flow's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    level = args.level
    bench = f"{level}_four_state_tb"
    name = f"four-state {args.source} of {level}"
    os.makedirs(args.work, exist_ok=True)

    # Gather the design's files
    try:
        models = gate_netlist.kit_models(args.pdk_root)
        if args.source == "rtl":
            if not args.rtl:
                raise gate_netlist.NetlistError("no RTL files given")
            for path in args.rtl:
                if not os.path.isfile(path):
                    raise gate_netlist.NetlistError(f"no RTL file at {path}")
            design = [os.path.abspath(path) for path in args.rtl]
            print(f"{name}: {len(design)} RTL files", flush=True)
        else:
            stage, design = gate_netlist.netlist_paths(args.build, level, args.stage or None,
                                                       args.netlist, args.partition_netlist)
            design = [os.path.abspath(path) for path in design]
            print(f"{name} at {stage} stage: " + ", ".join(design), flush=True)
    except gate_netlist.NetlistError as error:
        print(f"{name}: FAIL, {error}")
        return 1

    # Simulate
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in models + design + [os.path.join(BENCH_DIR, "unknown_monitor.sv"), os.path.join(BENCH_DIR, f"{bench}.sv")]:
            handle.write(path + "\n")
    log_path = os.path.join(args.work, "simulation.log")
    status, lines, seconds = gate_netlist.simulate(args.simulator, files, bench, log_path)

    # Read the unknown outputs and the result
    failures = []
    unknowns = []
    checked = None
    verdict = None
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            unknowns.append(match.groups())
        match = CHECKED.match(line)
        if match:
            checked = (int(match.group(1)), int(match.group(2)))
        if "FOUR_STATE RESULT PASS" in line:
            verdict = "PASS"
        elif "FOUR_STATE RESULT FAIL" in line:
            verdict = "FAIL"

    print()
    if unknowns:
        print(f"{'output':<24} {'unknown samples':>15} {'first at (ns)':>14}")
        for output, count, samples, first in unknowns:
            print(f"{output:<24} {count + ' of ' + samples:>15} {first:>14}")
        failures.append(f"{len(unknowns)} control outputs are unknown after reset")
    if checked is None or checked[1] == 0:
        failures.append("the simulation checked no samples")
    else:
        print(f"{checked[0]} control outputs checked in {checked[1]} samples")
    if verdict is None:
        failures.append("the simulation gave no overall result")
    elif verdict == "FAIL" and not unknowns:
        failures.append("the bench failed without naming an output")
    if status != 0 and not failures:
        failures.append(f"the simulator exited with {status}")
    print(f"simulated in {seconds:.1f} s, log {log_path}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
