# Tonopah-MRB

Tonopah-MRB is the ring-to-ring bridge of an RPR aggregation node. It joins two
dual-ring metro networks at 2.5 Gb/s per ringlet: four copies of one hardened
partition, `ringlet_port`, face the MACs of ring A (north edge) and ring B (south
edge), and the top level `tonopah_mrb` holds the remap and topology tables, the
four-port 64-bit switch, the per-class counters and the AHB-Lite register port.
The kit is IHP SG13G2, with clk_core at 125 MHz at the slow corner (1.08 V,
125 C). Each port moves one 32-bit word per ringlet cycle in each direction, all
four at once, 10 Gb/s in total.

![Routed top level, cell density](doc/tonopah_mrb_routed.png)

The picture is the routed top level (cell density, run route-1, second build, commit
6f0bb15): the four partitions, the spine with the switch and counters at its
centre, and the remap and topology tables at its two ends.
`doc/ringlet_port_routed.png` shows the routed partition.

**Status: routed to GDS at both levels, RTL frozen, not signed off.** The
partition's whole sign-off run is SIGNOFF OPEN (25 checks passed, DRC and LVS
among them, three open on `signoff/pending`). The top's whole run fails on
timing, slew, port skew in shift mode and gate-level simulation, each listed in
`signoff/pending` (runs/signoff-1), and the die is over the chip's area
allotment (see Closed and open).

## Targets and measured results

Figures come from the runs named (records in `runs/`), at the commit given.
Sign-off figures are from `signoff run` on the final layouts; flat figures from
`make flat-timing clock-tree` (both netlists, each copy's extracted parasitics).

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clk_core period, partition | 8.0 ns, every mode and corner | met on every functional path; -0.268 ns in func mode on 4 chain-start paths from scan_in into scan inputs | signoff-1, 6f0bb15 | **open** (pending) |
| clk_core period, top | 8.0 ns | +0.212 ns register to register, -1.515 ns over all paths with the partitions' views, at the slow corner (flow's final report); hold met | route-1, 6f0bb15 | **open** |
| hclk | 20 ns | +6.88 ns setup, +0.17 ns hold (flow's final report) | route-1, 6f0bb15 | met |
| switch, configuration, MAC and AHB paths, flat | met in func and shift at both corners | switch +2.78 ns, configuration +2.70 ns, MAC in +1.37 ns, AHB in +6.89 ns setup at the slow corner in func; AHB output hold -1.70 ns in shift mode | route-1, 6f0bb15 | AHB shift hold **open** |
| clk_core insertion and skew, flat | at most 5.1 ns and 0.7 ns | 5.137 ns, 0.600 ns (latency window 4.538 to 5.137 ns); the first build had 4.996 ns | route-1, 6f0bb15 | insertion **open** by 37 ps |
| rclk insertion and skew | at most 4.6 ns and 0.5 ns | 2.45 ns, 0.32 ns | route-1, 6f0bb15 | met |
| hclk insertion and skew | at most 2.7 ns and 0.5 ns | 2.25 ns, 0.009 ns | route-1, 6f0bb15 | met |
| cells | about 128,000 | 136,247 synthesized (4 x 26,757 + 29,219) | route-1, 53f68de | met (size check: within 1.5 times the plan) |
| SRAMs | 24 | 24 placed and routed | route-1, 53f68de | met |
| die | 4:1, at most 7.0 mm2 | 4:1, 9.56 mm2 (6184.32 x 1546.02 um) | route-1, 53f68de | **open** |
| utilization | 62% +- 5% | partition 66.9%, top 71.2% after routing | route-1, 6f0bb15 | top **open** |
| router DRC | none | 0 at both levels | route-1, 6f0bb15 | met |
| throughput | at least 10.0 Gb/s | 10.0 (workload run, RTL) | bench-3, 2867182 | met on RTL |
| isolation | at most 24 core cycles | 12 (stop_restart run, RTL) | bench-3, 2867182 | met on RTL |
| restart | at most 300 core cycles | 52 (stop_restart run, RTL) | bench-3, 2867182 | met on RTL |
| frame errors | 0 | 0 (stop_restart run, RTL) | bench-3, 2867182 | met on RTL |
| bench on the netlists, stop and restart on the routed netlist | all runs pass | partition: gatesim passed, 24 of 24 items, every run on the synthesized and the final netlist | signoff-1, 6f0bb15 | met at the partition |
| mutants | 85% of 30, 70% of 20 control | partition 26 of 30 and 18 of 20; top 30 of 30 and 19 of 20 | mutants-1, 733bfaa | met |
| coverage | 90% of lines and branches | partition: passed (3 of 3 items) | signoff-1, 6f0bb15 | met |
| static IR drop | 2.0% partition, 1.0% top | both passed, each fed over its TopMetal1 pins (ideal supplies at the pins) | signoff-1, 6f0bb15 | met, with that feed |
| scan shift through every chain, netlist | every chain shifts | 4 of 4 partition chains, 20 of 20 top chains (final netlists) | netlist checks, 9b0ebed | met |
| no unknown control output after reset, netlist | none | 19 partition and 22 top outputs known from reset release (final netlists) | netlist checks, 9b0ebed | met |

## Closed and open

Closed: the specification and interface (`doc/`), with review rows R1 to R28;
the RTL of both levels, now frozen (below); the self-checking testbench with its
reference model, twelve runs; constraints by mode and by clock and interface;
synthesis, floorplan, macro and pin placement, power grid, scan, clock trees,
global and detailed routing, antenna repair, fill and GDS at both levels; the
partition's LEF and one Liberty view a corner, each written in a session of its
own, used by the top; the scan shift and four-state netlist checks; flat timing
and the clock tree check; mutants and coverage in CI.

Open, with the reasons:
- The top misses setup by 1.5 ns at the slow corner on paths to and from the
  partitions, as the top times them with the partitions' views; register to
  register it meets (+0.212 ns), and flat timing meets every switch and
  configuration path. The flow's routed repair ends short of its target, and no
  ECO has been written yet.
- The second build misses the clk_core insertion target by 37 ps (5.137 ns) and
  AHB output hold in shift mode (-1.70 ns at the slow corner), by flat timing.
- The die is 9.56 mm2 against the 7.0 mm2 that the chip allots, and the top's
  own utilization is 70.2% against 62 +- 5%. The logic and macros need 5.79 mm2,
  so 62% needs 9.4 mm2 and more; `METER_CONTEXTS` is already 8, the least that
  the plan accepts (runs, place-7mm2).
- Flat timing also fails in func mode on the scan steps from the lockup latches
  into scan inputs (-1.38 ns), which the partition's constraints bound from the
  latch outputs; sign-off does not take that bound either (pending).
- The top's whole sign-off run: see `signoff/pending` and runs/signoff-1.
- The top's static IR drop is fed over all its TopMetal1 straps, not over the
  chip's real feed points, which the chip's TopMetal2 grid sets and which are
  not known here.
- The equivalence check of the top's final netlist against the RTL ends
  undecided (exit 2) after 504 s, and after 1141 s with the resets named, so CI
  proves the top's placed netlist (equivalent) and the partition's final one
  (equivalent, 91 s). Sign-off's own checks of the top's final netlist against
  the synthesized one (equiv) and against the RTL (rtl) pass. The equivalence
  check also catches a swapped gate only as "no answer" (exit 2), and the scan
  path is not compared.

`signoff/pending` lists every sign-off item that fails, with its figure.

## RTL freeze

The RTL is frozen at commit 2867182 with the fixes of R27 and R28. Later RTL
changes need a reason from a report, a review or a failing test.

| figure | value |
|---|---|
| cells, partition | 26,757 (0.455 mm2, 0.077 mm2 more with scan) |
| cells, top | 29,219 (0.743 mm2, 0.171 mm2 more with scan) |
| cells, flat | 136,247 |
| METER_CONTEXTS | 8 |
| flat cell and macro area | 5.79 mm2 |
| outline at 62% | die 6184.32 x 1546.02 um (9.56 mm2), partition 3044.64 x 604.80 um; it does not fit within 7.0 mm2 |

## How to build and test

You need the machine's installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, and the
team's synthesis, place-and-route, simulation and equivalence tools.
`tools/README.rst` says which tool runs each step, with their versions.

The test command, which CI runs:

    make ci

It runs, each as a make target: `signoff lock`; `signoff run --only
lock,design,bench,coverage,mutants` on each level; the flow of both levels at
full size through detailed routing, fill and GDS (`make flow`); `signoff run
--only placement,macros,grid,routing,antenna,constrained,exceptions,slack` on
each final layout, which fails on an illegal macro, an unconnected supply, an
unrouted net, a router DRC violation, an unconstrained endpoint, a constraint
that matches nothing or negative slack that `signoff/pending` does not list;
`signoff run --early` on each placed level; the equivalence proof of each final
netlist against the RTL (the top's placed netlist, see Closed and open); the floorplan and scan check (`make check-floorplan`);
and the scan shift and four-state simulations of both final netlists. It ends
with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off on the
partition, then on the top. Other targets: `make <stage>-<level>` for the stages
synth, floorplan, place, cts, grt, route and final; `make flat-timing` and
`make clock-tree`; `make scan-shift-<level>`, `make four-state-<level>` and the
failing demonstrations `make scan-shift-broken four-state-broken`; `make
sizing`; `make pictures`.

`build/` may be a link to a scratch folder; CI starts with it empty. A stage is
redone when the content of its inputs changes. Runs repeat at a fixed thread
count (`NUM_CORES`, 8 by default).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers and FIFOs, `port/` the partition, `top/` the top level |
| `tb/`, `model/` | the top-level testbench, the netlist benches and the reference model |
| `constraints/` | SDC of each level, by mode (func, shift) and by clock and interface |
| `flow/` | flow configuration and hooks of each level: floorplan, pins, power grid, scan, clock tree, routing, abstract |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the landing checks, the floorplan check, flat timing, the clock tree check and the netlist checks |
| `doc/` | plan (specification), interface, design review, integration notes, layout pictures |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | test inputs that the project writes |
