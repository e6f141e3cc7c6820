# Tonopah-MRB

Tonopah-MRB is the ring-to-ring bridge of an RPR aggregation node. It joins two
dual-ring metro networks at 2.5 Gb/s per ringlet: four copies of one hardened
partition, `ringlet_port`, face the MACs of ring A (north edge) and ring B (south
edge), and the top level `tonopah_mrb` holds the remap and topology tables, the
four-port 64-bit switch, the per-class counters and the AHB-Lite register port.
The kit is IHP SG13G2, with clk_core at 125 MHz at the slow corner (1.08 V,
125 C). Each port moves one 32-bit word per ringlet cycle in each direction, all
four at once, 10 Gb/s in total.

![Placed top level, cell density](doc/tonopah_mrb_placed.png)

The picture is the placed top level (cell density, run place-62, commit
2263f51): the four partitions and the spine with its four table macros.

**Status: placed at both levels, not signed off.** Clock trees, routing, GDS and
the whole sign-off run are not done yet, and the die is over the chip's
allotment (see Open items).

## Targets and measured results

Figures come from the runs named (records in `runs/`), at the commit given.
"Placed" timing is at the slow corner with ideal clocks and estimated wires.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clk_core period | 8.0 ns, slow corner | partition +0.658 ns, top +0.612 ns, placed | place-62b, 0a3c9ca | placed only |
| rclk, hclk | 12.7987 ns, 20 ns | partition rclk +3.47 ns; top rclk +4.07 ns, hclk +2.71 ns, placed | place-62b, 0a3c9ca | placed only |
| cells | about 128,000 | 133,307 synthesized (4 x 26,213 + 28,455) | trim, 0166054 | met |
| SRAMs | 24 | 24 placed | place-62, 2263f51 | met |
| die | 4:1, at most 7.0 mm2 | 4:1, 9.42 mm2 | place-62, 2263f51 | **open** |
| utilization | starts at 62% | 64.7% flat after placement (61.0% at floorplan) | place-62, 2263f51 | met at the start |
| throughput | at least 10.0 Gb/s | 10.0 (workload run, RTL) | bench-2, c065cf2 | met on RTL |
| isolation | at most 24 core cycles | 12 (stop_restart run, RTL) | bench-2, c065cf2 | met on RTL |
| restart | at most 300 core cycles | 15 to 16 over draws (stop_restart run, RTL) | bench-2, c065cf2 | met on RTL |
| frame errors | 0 | 0 (stop_restart run, RTL) | bench-2, c065cf2 | met on RTL |
| fair rate and wrap | within 16 core cycles | 8 measured, 11 by analysis (partition unit test) | | by unit test only |
| insertion delay, skew | clk_core 5.1/0.7 ns, rclk 4.6/0.5 ns, hclk 2.7/0.5 ns | not run (no clock tree yet) | | **open** |
| recovery and removal | met at both corners | not run (needs clock tree and routing) | | **open** |
| static IR drop | 3% per rail (2.0% partition, 1.0% top) | not run | | **open** |
| stop and restart on the routed netlist | as above | not run | | **open** |

## Closed and open

Closed: the specification and interface (`doc/`), the RTL of both levels, the
self-checking testbench with its reference model, constraints by mode and by
clock and interface, synthesis, floorplan, macro and pin placement, power grid,
scan flop swap and stitching, and placement of both levels at full size, with
the floorplan check. The RTL is not frozen yet.

Open:
- The die is 9.42 mm2 against the 7.0 mm2 that the chip allots. The logic is
  2.97 mm2 with scan and the macros 2.74 mm2, so 62% needs 9.42 mm2. A trial
  within 7.0 mm2 filled the spine to 96% and did not finish detailed placement
  (runs, place-7mm2). `METER_CONTEXTS` is 8, the smallest accepted value.
- Clock trees, routing, antenna repair, fill, GDS, the partition's final views
  and the whole sign-off run at both levels.
- Mutants: the top's mutant check caught 28 of 30 and 18 of 20 control mutants
  (bench-2), a pass, on the bench before its last edits; it is not in CI yet,
  and coverage and gate-level simulation have not run.
- The four figures above are from RTL simulation; the stop-restart run on the
  routed netlist waits for routing.
- The equivalence check catches a swapped gate as "no answer" (exit 2), not as
  a counterexample, and the scan path is not compared.
- The top's power grid does not yet join the partitions' TopMetal1 supply
  pins: the flow's grid analysis at the top reports the four partitions' VSS and
  VDD cut off from the main grid (PSM-0039). The grid, IR drop and power checks
  have not run.
- The RTL is not frozen.

`signoff/pending` lists every sign-off item that fails, with its figure.

## How to build and test

You need the machine's installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, and the team's
synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst`
says which tool runs each step, with their versions.

The test command, which CI runs:

    make ci

It runs, each as a make target: `signoff lock`; `signoff run --only
lock,design,bench` on each level; the flow of both levels at full size through
placement (`make flow`); `signoff run --early` on each placed level; the
equivalence proof of each level's placed netlist against the RTL; and the
floorplan and scan check (`make check-floorplan`). It ends with a line
`N passed, N failed`.

Other targets: `make synth-ringlet_port`, `make place-tonopah_mrb` and so on
per level and stage, `make sizing` (the partition at several
`METER_CONTEXTS`), `make pictures`.

`build/` may be a link to a scratch folder; CI starts with it empty. A stage is
redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers and FIFOs, `port/` the partition, `top/` the top level |
| `tb/`, `model/` | the top-level testbench and the reference model |
| `constraints/` | SDC of each level, by mode (func, shift) and by clock and interface |
| `flow/` | flow configuration and hooks of each level: floorplan, pins, power grid, scan, placement |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the landing checks and the floorplan check |
| `doc/` | plan (specification), interface, design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | test inputs that the project writes |
