#!/usr/bin/env python3
# Content key of one flow stage

import argparse
import hashlib
import os
import re
import sys

STAGES = ["floorplan", "place", "cts", "grt", "route", "eco", "final"]

# Variables that name the machine, the run or the flow's own outputs, not the design
IGNORED = re.compile(r"^(NUM_CORES|OPENROAD_ARGS|OPENROAD_CMD|OPENROAD_NO_EXIT_CMD|OPENROAD_GUI_CMD|TIME_CMD|MAKEFLAGS"
                     r"|MFLAGS|MAKELEVEL|COMMAND_LINE_ARGS|ISSUE_VARIABLES|ISSUE_VARIABLES_NAMES|UNSET_VARIABLES_NAMES"
                     r"|RESULTS_(ODB|DEF|GDS|OAS|V)|GDS_FINAL_FILE|GDS_MERGED_FILE|SDC_FILE_CLOCK_PERIOD|OLDPWD|PWD|SHLVL|_|TERM|HOME|PATH|USER|LOGNAME|HOSTNAME"
                     r"|SSH_.*|DISPLAY|LANG|LC_.*|TMPDIR|QT_.*|XDG_.*|CI|DEBIAN_FRONTEND|SHELL|MAIL|EDITOR|PAGER|LS_COLORS)$")


# Stages of the project's own variables, which the flow's list does not know
OWN_STAGES = {
    "FLOORPLAN_OUTLINE": ["floorplan"],
    "FLOW_SDC_FILE": ["floorplan"],
    "FLOW_TOOL_TCL": ["floorplan"],
    "SCAN_SWAP_TCL": ["floorplan"],
    "MEMORY_HALO": ["floorplan"],
    "MACRO_PIN_HALO": ["floorplan"],
    "ROW_MIN_WIDTH": ["floorplan"],
    "BANK_GATES_TCL": ["place"],
    "SCAN_STITCH_TCL": ["place"],
    "PORT_ABSTRACT_DIR": ["floorplan"],
    "PORT_GDS": ["final"],
    "SCAN_CHAINS": ["place"],
    "GRT_ADJUSTMENTS": ["place", "grt"],
    "ABSTRACT_SDC_FILE": [],
    "REREAD_CONSTRAINTS_TCL": ["cts", "route"],
    "SCAN_CLOCK_BALANCE": ["cts"],
    "CTS_SINK_REACH": ["cts"],
    "CTS_MUX_GATE_TREES": ["cts"],
}

# The engineering change's own settings (ECO_*) apply to its stage alone
OWN_PREFIXES = {"ECO_": ["eco"]}


def read_stages(path):
    # Read which stages each variable of the flow applies to
    stages = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*):\s*$", line)
            if match:
                name = match.group(1)
                stages[name] = []
                inside = False
            elif name and re.match(r"^  stages:\s*$", line):
                inside = True
            elif inside and re.match(r"^    - ", line):
                stages[name].append(line.split("-", 1)[1].strip())
            elif re.match(r"^  \S", line):
                inside = False
    return stages


def read_variables(path):
    # Read the flow's variables as its 'vars' target writes them: export NAME="value"
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^export ([A-Za-z_][A-Za-z0-9_]*)=(.*)$", line.rstrip("\n"))
            if match:
                value = match.group(2)
                if len(value) >= 2 and value[0] == value[-1] and value[0] in "'\"":
                    value = value[1:-1]
                values[match.group(1)] = value
    return values


def digest_value(value, digest):
    # Hash a value, and the content of each word of it that names a file
    digest.update(value.encode())
    for word in value.split():
        if os.path.isfile(word):
            with open(word, "rb") as handle:
                digest.update(hashlib.sha256(handle.read()).digest())


def main():
    parser = argparse.ArgumentParser(description="Print the content key of a flow stage.")
    parser.add_argument("--variables", required=True, help="the flow's vars.sh")
    parser.add_argument("--stages", required=True, help="the flow's variables.yaml")
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--after", help="key file of the stage before")
    parser.add_argument("files", nargs="*", help="further inputs of the stage")
    args = parser.parse_args()

    stages = read_stages(args.stages)
    stages.update(OWN_STAGES)
    values = read_variables(args.variables)
    digest = hashlib.sha256(args.stage.encode())
    if args.after:
        with open(args.after, "rb") as handle:
            digest.update(handle.read())

    # A variable that the flow does not describe counts from the first stage on
    for name in sorted(values):
        if IGNORED.match(name):
            continue
        prefix_stages = next((value for prefix, value in OWN_PREFIXES.items() if name.startswith(prefix)), None)
        if name in OWN_STAGES:
            applies = stages[name]
        elif prefix_stages is not None:
            applies = prefix_stages
        else:
            applies = stages.get(name) or STAGES
        if args.stage in applies:
            digest.update(name.encode())
            digest_value(values[name], digest)

    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stage_key: missing input {path}")
        with open(path, "rb") as handle:
            digest.update(path.encode())
            digest.update(hashlib.sha256(handle.read()).digest())
    print(digest.hexdigest())


main()
