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

The picture is the routed top level (cell density, run release-1, commit
ea2866b): the four partitions, the spine with the switch and counters at its
centre, and the remap and topology tables at its two ends.
`doc/ringlet_port_routed.png` shows the routed partition.

**Status: routed to GDS at both levels, not signed off.** Both whole sign-off runs of release 1.0 are SIGNOFF FAIL (runs/release-1). The partition passes 26 checks and misses two design-rule limits, each on a single pin (a data slew of 1.013 ns against 1.0 ns, and 306 ps at one register clock pin at the typical corner against 150 ps), and the record check, since its figures were last recorded on the layouts before. The top passes 27 checks, DRC, LVS, timing in both modes at all three corners, gatesim and mutants among them; it misses the slew limit on one pin (1.175 ns against 1.0 ns), the record check, and its levels check, which takes only a passing run of the partition, and its die is over the chip's area allotment (see Closed and open). Each of these misses is now listed in `signoff/pending` with its figure. Every project check passes: floorplan and scan, scan shift, four-state, flat timing, the clock targets, equivalence, the stop-restart and workload figures on the final netlists, and the counter unit check.

## Targets and measured results

Figures come from the run named (records in `runs/`), made from a clean
checkout of the commit given with `build/` empty. Sign-off figures are from
`signoff run` on the final layouts, flat figures from `make flat-timing
clock-tree` (both netlists, each copy's extracted parasitics), and the
stop-restart and workload figures on the netlists from `make netlist-figures`,
which simulates without cell or wire delays, so that timing on the routed
netlists rests on sign-off's slack and crossing checks of the extracted layout.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clk_core period, partition | 8.0 ns, every mode and corner | +0.468 ns setup, +0.080 ns hold (sign-off, worst of both modes and three corners) | release-1, ea2866b | met |
| clk_core period, top | 8.0 ns | +0.355 ns setup, +0.080 ns hold (sign-off, with the partitions' views) | release-1, ea2866b | met |
| hclk, rclk periods | 20 ns, 12.8 ns | met in every mode and corner (sign-off slack check) | release-1, ea2866b | met |
| switch, configuration, MAC and AHB paths, flat | met in func and shift at both corners | every flat check passes in both modes at both corners; worst setup +0.623 ns (func, slow), worst hold +0.017 ns (AHB inputs, shift, fast) | release-1, ea2866b | met |
| clk_core insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.129 ns, 0.508 ns | release-1, ea2866b | met |
| rclk insertion and skew | at most 4.6 ns and 0.5 ns | 1.797 ns, 0.381 ns | release-1, ea2866b | Rmet |
| hclk insertion and skew | at most 2.7 ns and 0.5 ns | 0.845 ns, 0.028 ns | release-1, ea2866b | Hmet |
| port skew at the port registers | 0.5 ns (0.6 ns on hclk) | clk_core 0.082 ns partition, 0.114 ns top; rclk 0.225 ns; hclk 0.012 ns (sign-off clocks check) | release-1, ea2866b | met |
| clock pin slew | at most 150 ps at the typical corner | partition: 306 ps at one register clock pin (``u_egress.u_port_a.memory_data[24]``), 1 of 5,330; top: met | release-1, ea2866b | partition **open** |
| slew, capacitance, fanout | within the kit's limits | partition: one pin at 1.013 ns against 1.0 ns; top: one pin at 1.175 ns (``rebuffer16528/A``); capacitance and fanout met | release-1, ea2866b | **open** |
| cells | about 128,000 | 134,741 synthesized (4 x 26,757 + 27,713) | release-1, ea2866b | met (size check) |
| SRAMs | 24 | 24 placed and routed | release-1, ea2866b | met |
| die | 4:1, at most 7.0 mm2 | 4:1, 8.21 mm2 (5730.72 x 1432.62 um) | release-1, ea2866b | **open** |
| utilization at the start of placement | 62% +- 5% (standard cells over the core less macros and halos) | partition 65.0%, top 63.4%, flat 64.6% (66.1%, 67.1%, 66.4% after placement) | release-1, ea2866b | met |
| router DRC, kit DRC, LVS | none | 0 router violations; DRC (main rules, 590) and LVS pass at both levels | release-1, ea2866b | met |
| throughput | at least 10.0 Gb/s | 10.0 on the RTL (workload, mixed and 24-byte windows), 10.0 on the final netlists | release-1, ea2866b | met |
| isolation | at most 24 core cycles | 12 on the RTL, 12 on the final netlists | release-1, ea2866b | met |
| restart | at most 300 core cycles | 52 on the RTL, 52 on the final netlists | release-1, ea2866b | met |
| frame errors | 0 | 0 on the RTL, 0 on the final netlists | release-1, ea2866b | met |
| bench on the netlists | all runs pass | gatesim 24 of 24 items at both levels | release-1, ea2866b | met |
| mutants | 85% of 30, 70% of 20 control | partition 26 of 30 (25 by the top-level bench alone) and 18 of 20; top 27 of 30 and 18 of 20 | release-1, ea2866b; mutants-6, c5430b0 | met, partition at a release **open** |
| coverage | 90% of lines and branches | partition 98.2% and 97.6%, top 98.2% and 97.2% | release-1, ea2866b | met |
| power on the workload | reported | partition 46.9 mW, top 249.3 mW (typical corner) | release-1, ea2866b | reported |
| static IR drop | 2.0% partition, 1.0% top | partition 0.14% and 0.09%, top 0.22% and 0.23%, fed at every TopMetal1 pin | release-1, ea2866b | met, with that feed |
| scan shift through every chain, netlist | every chain shifts | 4 of 4 partition chains (1,332 flops each), 20 of 20 top chains (final netlists) | release-1, ea2866b | met |
| no unknown control output after reset, netlist | none | 19 partition and 22 top outputs known from 400 core cycles after reset (final netlists) | release-1, ea2866b | met |
| equivalence with the RTL | proved | partition final netlist: equivalent; top placed netlist: equivalent, and top final netlist equivalent to the placed one register by register | release-1, ea2866b | met; the top's direct proof is undecided |
| MAC-edge pin order | as the integration notes give it | 396 pins in place (floorplan check) | release-1, ea2866b | met |


## Release 1.0

Release 1.0 is commit ea2866b. Run release-1 built it from a clean
checkout with `build/` empty and ran `make signoff`, which rebuilds both levels
to GDS and runs the whole sign-off of each level and every project check
(runs/release-1). The block is not signed off: the partition is SIGNOFF FAIL (electrical and clocks, one pin each, and record) and the top SIGNOFF FAIL (electrical, one pin, levels and record, with its die goal open), so `signoff run --release` was run on neither level. Every project check of `make signoff` passed. Signed off within the release are the function, timing, clock-tree, DRC (main rules), LVS, IR, power, gatesim, coverage and mutant checks of both levels, which pass. Commit c5430b0, after the release, adds a check to the meters run that catches one more mutant of the top (runs/mutants-6); it changes no layout.

## Closed and open

Closed: the specification, the interface and the integration notes (`doc/`),
with review rows R1 to R33; the RTL of both levels (below); the self-checking
testbench with its reference model, twelve runs, and the partition bench;
constraints by mode and by clock and interface; synthesis, floorplan, macro and
pin placement, power grid, scan, clock trees, global and detailed routing, an
engineering change stage at the top, antenna repair, fill cells and GDS at both
levels; timing, clock, crossing, constraint, DRC (main rules), LVS, IR, power,
gatesim, coverage and mutant checks of sign-off; the floorplan and scan check,
with the MAC-edge pin order of the integration notes; scan shift and four-state
simulations of the final netlists; the stop-restart and workload figures on the
final netlists; the counter unit check; flat timing and the clock tree check;
equivalence of each final netlist with the RTL; the hand-off views of both
levels, which repeat byte for byte but for time stamps (`make handoff-repeat`).

Open, with the reasons:
- The die is 8.21 mm2 against the 7.0 mm2 that the chip allots. At the 62% start
  utilization the standard cells with scan need 2.96 mm2 of placeable core
  against the 2.23 mm2 that 7.0 mm2 holds, and `METER_CONTEXTS` is already 8,
  the least accepted value. Three attempts were made: the buffer trim
  (runs/trim), a trial placement at 7.0 mm2 (runs/place-7mm2) and, after the
  area plan and the narrowed counters, a trial at 7.0 mm2 at 83% utilization,
  in which the partition failed global routing (runs/place-7mm2-2). The area
  plan (Tonopah-MRB specification, Area plan) identifies about 0.7 mm2 of
  further cuts that change the architecture, a requirement (24 SRAMs) or the
  test strategy; they were not made. Closing the die needs them and more, or a
  larger allotment. Listed in `signoff/pending` as the top's die goal and the
  floorplan check's die and partition outline rows.
- Three design-rule limits miss on single pins (runs/closure-1): in the partition a data slew of 1.013 ns against 1.0 ns and 306 ps at the clock pin of `u_egress.u_port_a.memory_data[24]` at the typical corner against 150 ps; at the top a slew of 1.175 ns at `rebuffer16528/A`. Each change to the partition's clock tree moved the top's clock balance, and the iterations were stopped at the layouts that meet every timing and clock target. A scripted engineering change that sizes the named drivers on the routed layouts, and one on the partition, are the next step. The record check of both levels fails because the figures in `runs/signoff.csv` are those of runs/signoff-4; no recorded whole run was made on the release layouts.
- The partition's mutant check passes at 26 of 30 only with the partition
  bench, an extra bench that sign-off does not count at a release; the
  top-level bench alone catches 25 of 30 there. The survivors are listed in
  runs/mutants-6 with their reasons: two show only on the gated clock inside
  the partition, two change nothing that the interface fixes, and the top's
  frame counter carry is reached only by the counter unit check.
- The kit's density rules failed on every metal layer of the unfilled GDS of
  the earlier 9.56 mm2 layout (runs/density-1) and were not run on the release
  layout, and its extra DRC rules were not run (`[decks] extra_rules
  = false`, as sign-off allows above 10,000 cells). The chip must add fill.
- Static IR drop is fed over every TopMetal1 pin of the top, which assumes a
  chip grid that reaches each of them (integration notes, Power and layers).
- The equivalence checker does not decide the top's final netlist against the
  RTL directly (exit 2, runs/equiv-1); it is proved through the placed netlist,
  against the RTL and then register by register against the final netlist.
  The scan path is not compared, and glitches on clocks and resets are not
  looked for.
- The netlist simulations have no cell or wire delays.

`signoff/pending` lists every sign-off item that is open, with its figure.

## RTL freeze

The RTL was frozen at commit 2867182 with the fixes of R27 and R28. Two changes
have been made since, each with its reason: commit 2c91f2c makes the two RTL
assertions wait for a reset to act (sign-off gatesim report), and commit
1a5223d narrows the top's counters to 32 and 40 bits in two rings, which the
interface now states with its wrap times, to bring the die toward the chip's
allotment (area plan, runs/area-1).

| figure | value |
|---|---|
| cells, partition | 26,757 (0.455 mm2, 0.077 mm2 more with scan) |
| cells, top | 27,713 (0.676 mm2, 0.152 mm2 more with scan) |
| cells, flat | 134,741 |
| METER_CONTEXTS | 8 |
| standard cells with scan, flat | 2.958 mm2 |
| outline at 62% | die 5730.72 x 1432.62 um (8.21 mm2), partition 2825.76 x 555.66 um, spine 283.5 um |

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
full size through detailed routing, the top's engineering change, fill and GDS
(`make flow`); `signoff run --only
placement,macros,grid,routing,antenna,constrained,exceptions,slack` on each
final layout; `signoff run --early` on each placed level; the equivalence
proofs of the final netlists; the floorplan and scan check (`make
check-floorplan`); the scan shift and four-state simulations, the stop-restart
and workload figures of the final netlists and the counter unit check; and the
hand-off views (`make handoff`). It ends with a line `N passed, N failed`.
A run of `.ci/run` from a clean clone at commit ea2866b with an empty HOME, made while the release run loaded the machine, passed 18 of 19 steps in 41 minutes; the function check of the top failed there at 25 of 30 mutants, because one proof of equivalence did not finish under the load. At c5430b0, which catches one more mutant, the lock and function steps passed (3 of 3).

`make signoff` rebuilds both levels to GDS, runs the whole sign-off on the
partition and then on the top, and runs every project check: the floorplan and
scan check, scan shift, four-state, flat timing, the clock tree check,
equivalence, the netlist figures and the counter unit check. It fails at the
end if any step failed. Other targets: `make <stage>-<level>` for the stages
synth, floorplan, place, cts, grt, route, eco (top only) and final; `make
outline`; `make area-units`; `make pictures`; `make handoff` and `make
handoff-repeat`; and the failing demonstrations `make scan-shift-broken
four-state-broken netlist-figures-broken counter-unit-broken
check-pin-order-broken`.

`build/` may be a link to a scratch folder; CI starts with it empty. A stage is
redone when the content of its inputs changes. Runs repeat at a fixed thread
count (`NUM_CORES`, 8 by default).

## Hand-off files

`make handoff` collects what a chip needs to place Tonopah-MRB into
`build/handoff`, in one folder for each level (`tonopah_mrb/` and
`ringlet_port/`), each with a `SHA256SUMS` list. `LEVEL` stands for the
level's name.

| file | contents |
|---|---|
| `LEVEL.gds` | the final layout; the top's has the four partitions merged in |
| `LEVEL.lef` | the abstract: outline, pins and obstructions |
| `LEVEL_slow.lib`, `LEVEL_fast.lib` | timing views at the two sign-off corners, each written in a session of its own, from the functional constraints without input drivers |
| `LEVEL.v` | the final netlist (the top instantiates `ringlet_port`) |
| `LEVEL.def`, `LEVEL.spef` | the final layout and its parasitics, one extraction for both corners, since the kit's flow has no extraction rules by corner |
| `LEVEL_MODE_CORNER.sdc` | the constraints of one mode (func, shift) at one corner (slow, fast), resolved on the final layout and needing no other file |
| `constraints/` | the committed constraints of the func and shift modes, with the files that they source |

The committed constraints take their port budgets from the sign-off
installation, so only the resolved ones run elsewhere. The timing views leave
out path exceptions with `-through` or `-to`, so they can be tighter than the
block. The chip's TopMetal2 grid must feed the top's TopMetal1 supply straps;
the static IR figures assume a feed at every strap. `make handoff-repeat`
builds the views a second time and compares the two folders, time stamps
aside (`scripts/compare_handoff.py`). Integration notes, Hand-off views, gives
the details.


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
