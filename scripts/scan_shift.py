#!/usr/bin/env python3
# Scan shift simulation of a level's netlist

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tb", "netlist")
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) checked (\d+) (PASS|FAIL)(.*)$")
LOST = re.compile(r"^SCAN chain (\d+) walking one lost at flop (\d+)")


def hierarchical_name(bench, scope, name):
    parts = [bench, "dut"] + [part for part in scope.split(".") if part] + [name]
    return ".".join(part + " " if part.startswith("\\") else part for part in parts)


def write_lengths(path, chains, seed):
    lengths = ", ".join(str(chain.length) for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Scan chain lengths, written by scripts/scan_shift.py from the netlist\n\n")
        handle.write("package scan_chain_lengths;\n\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int SEED = {seed};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n\n")
        handle.write("endpackage\n")


# Write probes on every chain flop, which tell where the walking one is lost
def write_probes(path, bench, chains):
    with open(path, "w") as handle:
        handle.write("// Scan chain probes, written by scripts/scan_shift.py from the netlist\n\n")
        handle.write("module scan_chain_probes #(\n  parameter int CHAINS = 4\n) (\n  input wire clock\n);\n\n")
        handle.write("  timeunit 1ns;\n  timeprecision 1ps;\n\n")
        for chain in chains:
            if chain.length == 0:
                continue
            handle.write(f"  wire [{chain.length - 1}:0] chain_{chain.index};\n")
            for position, (scope, flop) in enumerate(chain.flops):
                handle.write(f"  assign chain_{chain.index}[{position}] = {hierarchical_name(bench, scope, flop.name)}.Q;\n")
            handle.write("\n")
        handle.write("  int edges = 0;\n  bit lost [CHAINS];\n\n")
        handle.write("  // Check each walking one at the flop that it should have reached\n")
        handle.write("  always @(posedge clock) begin\n    #1;\n")
        for chain in chains:
            if chain.length == 0:
                continue
            index = chain.index
            handle.write(f"    if (!lost[{index}] && edges >= {index} && edges - {index} < {chain.length}\n")
            handle.write(f"        && chain_{index}[edges - {index}] !== 1'b1) begin\n")
            handle.write(f"      lost[{index}] = 1'b1;\n")
            handle.write(f"      $display(\"SCAN chain {index} walking one lost at flop %0d\", edges - {index});\n")
            handle.write("    end\n")
        handle.write("    edges++;\n  end\n\nendmodule\n")


def describe(chain):
    parts = [f"{len(chain.latches)} lockup latches", f"{chain.buffers} buffers"]
    if chain.partitions:
        parts.append("through " + ", ".join(chain.partitions))
    if chain.inversions:
        parts.append("inverted")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a level's netlist and check what comes out")
    parser.add_argument("--level", required=True, choices=[gate_netlist.PARTITION, gate_netlist.TOP])
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="", help="stage of the netlists; the latest present when empty")
    parser.add_argument("--netlist", help="the level's netlist, in place of the flow's")
    parser.add_argument("--partition-netlist", help="the partition's netlist for the top, in place of the flow's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = args.level
    bench = f"{level}_scan_tb"
    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    try:
        # Read the netlists
        stage, paths, library = gate_netlist.load_level(args.build, level, args.stage or None,
                                                        args.netlist, args.partition_netlist)
        print(f"scan shift of {level} at {stage} stage: " + ", ".join(paths), flush=True)
        models = gate_netlist.kit_models(args.pdk_root)

        # Trace the chains
        chains = gate_netlist.trace_level(library, level)
        flops = gate_netlist.scan_flops(library, level)
    except gate_netlist.NetlistError as error:
        print(f"scan shift of {level}: FAIL, {error}")
        return 1

    failures = []
    chained = 0
    for chain in chains:
        chained += chain.length
        print(f"chain {chain.index}: {chain.length} flops, {describe(chain)}", flush=True)
        for problem in chain.problems:
            failures.append(f"chain {chain.index} {problem}")
    if chained != len(flops):
        failures.append(f"{len(flops) - chained} of {len(flops)} scan flops are on no chain")
    print(f"traced in {time.time() - start:.1f} s: {chained} of {len(flops)} scan flops on {len(chains)} chains", flush=True)
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"scan shift of {level}: FAIL, the chains could not be traced")
        return 1

    # Write the bench's inputs and simulate
    lengths = os.path.join(args.work, "scan_chain_lengths.sv")
    probes = os.path.join(args.work, "scan_chain_probes.sv")
    write_lengths(lengths, chains, args.seed)
    write_probes(probes, bench, chains)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in models + [os.path.abspath(path) for path in paths] + [lengths, probes,
                os.path.join(BENCH_DIR, "scan_shift_driver.sv"), os.path.join(BENCH_DIR, f"{bench}.sv")]:
            handle.write(path + "\n")
    log_path = os.path.join(args.work, "simulation.log")
    status, lines, seconds = gate_netlist.simulate(args.simulator, files, bench, log_path)

    # Read each chain's result
    results = {}
    lost = {}
    finished = False
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), match.group(4), match.group(5).strip())
        match = LOST.match(line)
        if match:
            lost[int(match.group(1))] = int(match.group(2))
        if "SCAN RESULT" in line:
            finished = True

    print(f"\n{'chain':>5} {'length':>6} {'latches':>7}  result  first flop that lost the walking one")
    for chain in chains:
        length, verdict, detail = results.get(chain.index, (None, "MISSING", ""))
        where = ""
        if chain.index in lost:
            scope, flop = chain.flops[lost[chain.index]]
            where = f"{lost[chain.index]} {scope}{flop.name.lstrip(chr(92))}"
        print(f"{chain.index:>5} {chain.length:>6} {len(chain.latches):>7}  {verdict:<6}  {where}")
        if verdict == "MISSING":
            failures.append(f"chain {chain.index}: no result")
        elif verdict != "PASS":
            failures.append(f"chain {chain.index}: {detail}" + (f", walking one lost at flop {where}" if where else ""))
        elif length != chain.length:
            failures.append(f"chain {chain.index}: ran with length {length}, traced {chain.length}")
    if not finished:
        failures.append("the simulation gave no overall result")
    if status != 0 and not failures:
        failures.append(f"the simulator exited with {status}")
    print(f"\nsimulated in {seconds:.1f} s, log {log_path}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"scan shift of {level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
