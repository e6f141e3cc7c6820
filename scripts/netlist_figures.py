#!/usr/bin/env python3
# Stop-restart and workload figures on the netlists or the RTL

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_FILES = [os.path.join(ROOT, "model", "mrb_model_pkg.sv"), os.path.join(ROOT, "tb", "mrb_bench_pkg.sv")]
MONITOR = os.path.join(ROOT, "tb", "netlist", "unknown_monitor.sv")
TOP_BENCH = "tonopah_mrb_tb"
PARTITION_BENCH = "ringlet_port_tb"

# Runs, with the bench that holds each
RUNS = [(TOP_BENCH, "stop_restart"), (TOP_BENCH, "workload"), (PARTITION_BENCH, "rx_fill")]

# Figures, each with the run that prints it and its bound
FIGURES = [
    ("isolation_cycles", "stop_restart", "<=", 24),
    ("restart_cycles", "stop_restart", "<=", 300),
    ("frame_errors", "stop_restart", "==", 0),
    ("throughput_gbps", "workload", ">=", 10.0),
]
HOLDS = {"<=": lambda value, bound: value <= bound,
         ">=": lambda value, bound: value >= bound,
         "==": lambda value, bound: value == bound}

# Control outputs of the top, as the bench names them, most significant first
WATCHED = ["ahb_hreadyout", "ahb_hresp"]
WATCHED += [f"{name}[{port}]" for port in range(4) for name in ("rx_ready", "tx_valid")]
WATCHED += [f"port_up[{port}]" for port in (3, 2, 1, 0)]
OUTPUT_NAMES = {"rx_ready": "mac{}_rx_ready", "tx_valid": "mac{}_tx_valid"}
WATCH_DELAY_CYCLES = 16

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
ERROR = re.compile(r"\b(error|fatal)\b", re.I)
UNKNOWN = re.compile(r"^FOUR_STATE unknown (\S+) in (\d+) of (\d+) samples, first at (\S+) ns")
CHECKED = re.compile(r"^FOUR_STATE checked (\d+) outputs in (\d+) samples")
ECHOED = re.compile(r"^(FIGURE |BENCH |WATCH |FOUR_STATE (?!unknown)|X )|watchdog expired")
ECHOED_ERRORS = 10


def port_name(bench_name):
    match = re.match(r"^(rx_ready|tx_valid)\[(\d)\]$", bench_name)
    return OUTPUT_NAMES[match.group(1)].format(match.group(2)) if match else bench_name


# Write the watch on the top's control outputs, bound into the bench so that the bench is not edited
def write_watch(path):
    names = " ".join(port_name(name) for name in WATCHED)
    values = ", ".join(WATCHED)
    with open(path, "w") as handle:
        handle.write("// Unknown watch on the top's control outputs, written by scripts/netlist_figures.py\n\n")
        handle.write("module netlist_figures_watch #(\n  parameter int    WIDTH = 1,\n"
                     "  parameter string NAMES = \"\"\n) (\n  input wire [WIDTH-1:0] values,\n"
                     "  input wire             clock,\n  input wire             released\n);\n\n")
        handle.write("  timeunit 1ns;\n  timeprecision 1ps;\n\n  logic checking = 1'b0;\n\n")
        handle.write("  // Start once every reset has been released for a few core cycles\n")
        handle.write("  initial begin\n    wait (released === 1'b1);\n"
                     f"    repeat ({WATCH_DELAY_CYCLES}) @(posedge clock);\n    checking = 1'b1;\n"
                     "    $display(\"WATCH checking %0d control outputs from %0.1f ns\", WIDTH, $realtime);\n"
                     "  end\n\n")
        handle.write("  unknown_monitor #(.WIDTH (WIDTH), .NAMES (NAMES)) monitor (.values (values), .checking (checking));\n\n")
        handle.write("  final\n    void'(monitor.report());\n\nendmodule\n\n")
        handle.write(f"bind {TOP_BENCH} netlist_figures_watch #(\n  .WIDTH ({len(WATCHED)}),\n  .NAMES (\"{names}\")\n"
                     f") figures_watch (\n  .values   ({{{values}}}),\n  .clock    (clk_core),\n"
                     "  .released (core_rst_n & hresetn & rrst_n[0] & rrst_n[1] & rrst_n[2] & rrst_n[3])\n);\n")


# Run one simulation from the command template, ended after a time-out in seconds
def simulate(template, files, top, log_path, timeout):
    command = [word.format(files=files, top=top) for word in shlex.split(template)]
    print("  simulating: " + " ".join(command), flush=True)
    start = time.time()
    lines = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            log.write(f"{error}\n")
            print(f"  the simulator did not start: {error}", flush=True)
            return 127, lines, time.time() - start, False

        # Stop the simulator's whole process group at the time-out
        def stop():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        timer = threading.Timer(timeout, stop)
        timer.start()
        errors = 0
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if ERROR.search(line):
                    errors += 1
                    if errors <= ECHOED_ERRORS:
                        print("  " + line, flush=True)
                    elif errors == ECHOED_ERRORS + 1:
                        print("  (further error lines go to the log only)", flush=True)
                elif ECHOED.match(line):
                    print("  " + line, flush=True)
            process.wait()
        finally:
            timer.cancel()
    seconds = time.time() - start
    if expired.is_set():
        print(f"  stopped after {timeout:.0f} s", flush=True)
    elif process.returncode != 0:
        print(f"  the simulator exited with {process.returncode}; the log ends:", flush=True)
        for line in lines[-8:]:
            print("  | " + line, flush=True)
    return process.returncode, lines, seconds, expired.is_set()


# Judge one run from its log
def judge(bench, status, lines, timed_out, timeout):
    failures = []
    figures = {}
    if timed_out:
        failures.append(f"did not finish within {timeout:.0f} s")
    elif status != 0:
        failures.append(f"the simulator exited with {status}")
    errors = [line for line in lines if ERROR.search(line)]
    for line in errors[:3]:
        failures.append(f"error in the log: {line.strip()}")
    if len(errors) > 3:
        failures.append(f"{len(errors) - 3} more error lines in the log")
    if any(line.startswith("BENCH FAIL") for line in lines):
        failures.append("the bench printed BENCH FAIL")
    elif not any(line.startswith("BENCH PASS") for line in lines):
        failures.append("the bench printed no result")

    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)

    # Unknown control outputs, from the watch's report at the end
    if bench == TOP_BENCH:
        checked = None
        for line in lines:
            match = UNKNOWN.match(line)
            if match:
                output, count, samples, first = match.groups()
                failures.append(f"unknown {output} in {count} of {samples} samples, first at {first} ns")
            match = CHECKED.match(line)
            if match:
                checked = (int(match.group(1)), int(match.group(2)))
        if checked is None:
            failures.append("the unknown watch gave no report")
        elif checked[1] == 0:
            failures.append("the unknown watch checked no samples")
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description="Run the stop-restart, workload and partition runs and check their figures")
    parser.add_argument("--source", required=True, choices=["netlist", "rtl"])
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files of the top, for --source rtl")
    parser.add_argument("--partition-rtl", nargs="*", default=[], help="RTL files of the partition, for --source rtl")
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final", help="stage of the netlists")
    parser.add_argument("--netlist", help="the top's netlist, in place of the flow's")
    parser.add_argument("--partition-netlist", help="the partition's netlist, in place of the flow's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds for one run")
    parser.add_argument("--watchdog-us", type=float, help="the top bench's watchdog in simulated us; its own when not given")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    name = f"figures on the {args.source}"
    os.makedirs(args.work, exist_ok=True)

    # Gather the design's files for each bench
    try:
        models = gate_netlist.kit_models(args.pdk_root)
        if args.source == "rtl":
            for files, what in ((args.rtl, "top"), (args.partition_rtl, "partition")):
                if not files:
                    raise gate_netlist.NetlistError(f"no RTL files of the {what} given")
                for path in files:
                    if not os.path.isfile(path):
                        raise gate_netlist.NetlistError(f"no RTL file at {path}")
            design = {TOP_BENCH: [os.path.abspath(path) for path in args.rtl],
                      PARTITION_BENCH: [os.path.abspath(path) for path in args.partition_rtl]}
            print(f"{name}: {len(args.rtl)} RTL files of the top, {len(args.partition_rtl)} of the partition", flush=True)
        else:
            stage, paths = gate_netlist.netlist_paths(args.build, gate_netlist.TOP, args.stage or None,
                                                      args.netlist, args.partition_netlist)
            paths = [os.path.abspath(path) for path in paths]
            design = {TOP_BENCH: paths, PARTITION_BENCH: paths[:1]}
            print(f"{name} at {stage} stage: partition {paths[0]}, top {paths[1]}", flush=True)
        for path in BENCH_FILES + [MONITOR]:
            if not os.path.isfile(path):
                raise gate_netlist.NetlistError(f"no bench file at {path}")
    except gate_netlist.NetlistError as error:
        print(f"{name}: FAIL, {error}")
        return 1
    watch = os.path.join(args.work, "figures_watch.sv")
    write_watch(watch)

    # Simulate each run
    results = []
    figures = {}
    for bench, run in RUNS:
        print(f"\n{bench} +test={run}", flush=True)
        files = os.path.join(args.work, f"{run}.f")
        extra = [MONITOR, watch] if bench == TOP_BENCH else []
        with open(files, "w") as handle:
            for path in models + design[bench] + BENCH_FILES + [os.path.join(ROOT, "tb", f"{bench}.sv")] + extra:
                handle.write(path + "\n")
            handle.write(f"+test={run}\n")
            if bench == TOP_BENCH and args.watchdog_us:
                handle.write(f"+watchdog_us={args.watchdog_us:g}\n")
        log_path = os.path.join(args.work, f"{run}.log")
        status, lines, seconds, timed_out = simulate(args.simulator, files, bench, log_path, args.timeout)
        failures, printed = judge(bench, status, lines, timed_out, args.timeout)
        figures.update({figure: (value, run) for figure, value in printed.items()})
        for failure in failures:
            print(f"FAIL: {run}: {failure}", flush=True)
        print(f"  {run}: {'FAIL' if failures else 'PASS'} in {seconds:.1f} s, log {log_path}", flush=True)
        results.append((bench, run, seconds, failures))

    # Check the figures against their bounds
    failed = sum(1 for result in results if result[3])
    rows = []
    for figure, run, relation, bound in FIGURES:
        value, _ = figures.get(figure, (None, run))
        if value is None:
            verdict = "missing"
            print(f"FAIL: {run}: no FIGURE {figure} line")
        else:
            try:
                verdict = "met" if HOLDS[relation](float(value), bound) else "missed"
            except ValueError:
                verdict = "unreadable"
            if verdict != "met":
                print(f"FAIL: {run}: FIGURE {figure} {value} is {verdict}, bound {relation} {bound}")
        failed += verdict != "met"
        rows.append((figure, run, f"{relation} {bound}", value if value is not None else "-", verdict))

    # Summarize, with a run failed also where one of its figures is not met
    print(f"\n{'bench':<16} {'run':<14} {'seconds':>8}  result")
    for bench, run, seconds, failures in results:
        missed = any(row[1] == run and row[4] != "met" for row in rows)
        print(f"{bench:<16} {run:<14} {seconds:>8.1f}  {'FAIL' if failures or missed else 'PASS'}")
    print(f"\n{'figure':<18} {'run':<14} {'bound':>8} {'value':>10}  verdict")
    for figure, run, bound, value, verdict in rows:
        print(f"{figure:<18} {run:<14} {bound:>8} {value:>10}  {verdict}")
    print(f"\n{name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
