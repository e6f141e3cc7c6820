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

The picture is the routed top level (cell density, the layout of run release-2,
commit b9a8971): the four partitions, the spine with the switch and counters at its
centre, and the remap and topology tables at its two ends.
`doc/ringlet_port_routed.png` shows the routed partition.

**Status: release 1.1, the partition signed off, the top open only on its die area.** In run release-2 (commit b9a8971, from a clean checkout) the partition's whole sign-off is SIGNOFF PASS, and `signoff run --release` passed on it too, also with the locked limits beside the checkout. The top's whole run passes every other check (timing, clocks, electrical, DRC, LVS, IR, gatesim, mutants and its levels check among them) and is SIGNOFF OPEN on one goal: its die is 8.21 mm2 against the 7.0 mm2 that the chip allots (see Closed and open). Since an open item fails the release bars, `--release` was not run on the top, and the block as a whole is not signed off. Every project check passes: floorplan and scan, scan shift, four-state, flat timing, the clock targets, equivalence, the stop-restart and workload figures on the final netlists, and the counter unit check.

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
| clk_core period, partition | 8.0 ns, every mode and corner | +0.613 ns setup, +0.092 ns hold (sign-off, worst of both modes and three corners) | release-2, b9a8971 | met |
| clk_core period, top | 8.0 ns | +0.089 ns setup, +0.100 ns hold (sign-off, with the partitions' views) | release-2, b9a8971 | met |
| hclk, rclk periods | 20 ns, 12.8 ns | met in every mode and corner (sign-off slack check) | release-2, b9a8971 | met |
| switch, configuration, MAC and AHB paths, flat | met in func and shift at both corners | every flat check passes in both modes at both corners; worst setup +0.456 ns (func, slow) | release-2, b9a8971 | met |
| clk_core insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.282 ns, 0.586 ns | release-2, b9a8971 | met |
| rclk insertion and skew | at most 4.6 ns and 0.5 ns | 1.815 ns, 0.392 ns (worst port) | release-2, b9a8971 | met |
| hclk insertion and skew | at most 2.7 ns and 0.5 ns | 0.780 ns, 0.012 ns | release-2, b9a8971 | met |
| port skew at the port registers | 0.5 ns (0.6 ns on hclk) | every port register within its limit at every corner (sign-off clocks check of both levels) | release-2, b9a8971 | met |
| clock pin slew | at most 150 ps at the typical corner | partition 53.9 ps, top 77.3 ps (worst register clock pin) | release-2, b9a8971 | met |
| slew, capacitance, fanout | within the kit's limits | no pin over a limit at either level (sign-off electrical check) | release-2, b9a8971 | met |
| cells | about 128,000 at the planned 32 contexts; about 70,400 estimated at 8 | 134,741 synthesized at 8 contexts (4 x 26,757 + 27,713) | release-2, b9a8971 | within the size limits of both levels |
| SRAMs | 24 | 24 placed and routed | release-2, b9a8971 | met |
| die | 4:1, at most 7.0 mm2 | 4:1, 8.21 mm2 (5730.72 x 1432.62 um) | release-2, b9a8971 | **open** |
| utilization at the start of placement | 62% +- 5% (standard cells over the core less macros and halos) | partition 65.0%, top 63.4%, flat 64.6% | release-2, b9a8971 | met |
| router DRC, kit DRC, LVS | none | 0 router violations; DRC (main rules, 590) and LVS pass at both levels | release-2, b9a8971 | met |
| kit density rules | the kit's minimums | fail on Activ and every metal at both levels, since the layouts hold no fill | density-2, b9a8971 | the chip must add fill |
| throughput | at least 10.0 Gb/s | 10.0 on the RTL (workload, mixed and 24-byte windows), 10.0 on the final netlists | release-2, b9a8971 | met |
| isolation | at most 24 core cycles | 12 on the RTL, 12 on the final netlists | release-2, b9a8971 | met |
| restart | at most 300 core cycles | 52 on the RTL, 52 on the final netlists | release-2, b9a8971 | met |
| frame errors | 0 | 0 on the RTL, 0 on the final netlists | release-2, b9a8971 | met |
| bench on the netlists | all runs pass | gatesim 24 of 24 items at both levels | release-2, b9a8971 | met |
| mutants, top-level bench alone | 85% of 30, 70% of 20 control | partition 26 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | release-2, b9a8971 | met |
| coverage | 90% of lines and branches | partition 98.2% and 97.6%, top 98.2% and 97.2% | release-2, b9a8971 | met |
| power on the workload | reported | partition 46.9 mW, top 247.6 mW (typical corner) | release-2, b9a8971 | reported |
| static IR drop | 2.0% partition, 1.0% top | partition 0.14% and 0.08%, top 0.22% and 0.23%, fed at every TopMetal1 pin | release-2, b9a8971 | met, with that feed |
| scan shift through every chain, netlist | every chain shifts | 4 of 4 partition chains, 20 of 20 top chains (final netlists) | release-2, b9a8971 | met |
| no unknown control output after reset, netlist | none | every control output of both levels known after reset (final netlists) | release-2, b9a8971 | met |
| equivalence with the RTL | proved | partition final netlist: equivalent; top placed netlist: equivalent, and top final netlist equivalent to the placed one register by register | release-2, b9a8971 | met; the top's direct proof is not run |
| MAC-edge pin order | as the integration notes give it | 396 pins in place (floorplan check) | release-2, b9a8971 | met |

## Release 1.1

Release 1.1 is commit b9a8971. Run release-2 cloned it into an empty folder,
with `build/` empty and an empty HOME, and ran `make NUM_CORES=8 signoff`,
which rebuilds both levels to GDS, runs the whole sign-off of the partition and
then of the top, and runs every project check (runs/release-2). The partition
is SIGNOFF PASS, and `signoff run --release` on it is SIGNOFF PASS as well, so
the partition is released. The top is SIGNOFF OPEN on its die goal alone, so
`--release` was not run on it. Every project check passed.

Against release 1.0 (commit ea2866b, runs/release-1), this release closes the
three single-pin limits and the record checks, and the top-level bench now
catches 26 of the partition's 30 mutants by itself:

- A register of the partition sat on a leaf of the clock tree 258 um away
  round a queue macro (306 ps at the typical corner). The tree stage now moves
  a register further than 150 um from its leaf to the nearest leaf of its own
  branch with room (runs/closure-2).
- Both levels have an engineering change stage between routing and the final
  layout. It reads each corner as sign-off does, with the technology LEF's via
  resistances, finds every pin over a slew, capacitance or fanout limit and
  every register clock pin over the clock slew limit, and mends each at its
  driver, whatever the timing (runs/closure-2).
- Both levels' figures were recorded from whole runs on the closed layouts
  (runs/signoff-5).
- The contention run checks the words that a port takes while its frames wait
  at the switch (Tonopah-MRB interface, Switch fill), which catches partition
  mutant 13 (runs/mutants-7).
- The kit's density deck was run on both final GDS files (runs/density-2).

Still open at this release: the top's die area (8.21 mm2 against 7.0 mm2), and
the items below that sign-off does not judge.

## Closed and open

Closed: the specification, the interface and the integration notes (`doc/`),
with review rows R1 to R33; the RTL of both levels (below); the self-checking
testbench with its reference model, twelve runs, and the partition bench;
constraints by mode and by clock and interface; synthesis, floorplan, macro and
pin placement, power grid, scan, clock trees, global and detailed routing, an
engineering change stage at both levels, antenna repair, fill cells and GDS at
both levels; every check of sign-off at the partition, and every check but the
die goal at the top; the floorplan and scan check, with the MAC-edge pin order
of the integration notes; scan shift and four-state simulations of the final
netlists; the stop-restart and workload figures on the final netlists; the
counter unit check; flat timing and the clock tree check; equivalence of each
final netlist with the RTL; the hand-off views of both levels, which repeat
byte for byte but for time stamps (`make handoff-repeat`).

Open, with the reasons:
- The die is 8.21 mm2 against the 7.0 mm2 that the chip allots (release-2).
  Since then the memories' keep-outs were fitted to their pins, and a scratch
  run of the flow on the release's netlists gave 8.124 mm2 with the floorplan
  check passing but for the die rows (runs/keepout-1); sign-off was not run on
  that layout. A latch array trial (runs/latch-1) is recorded and not adopted. At the 62% start
  utilization the standard cells with scan need 2.96 mm2 of placeable core
  against the 2.23 mm2 that 7.0 mm2 holds, and `METER_CONTEXTS` is already 8,
  the least accepted value. Three attempts were made: the buffer trim
  (runs/trim), a trial placement at 7.0 mm2 (runs/place-7mm2) and, after the
  area plan and the narrowed counters, a trial at 7.0 mm2 at 83% utilization,
  in which the partition failed global routing (runs/place-7mm2-2). The area
  plan (Tonopah-MRB specification, Area plan) identifies about 0.7 mm2 of
  further cuts that change the architecture, a requirement (24 SRAMs) or the
  test strategy; they were not made. Closing the die needs them and more, or a
  larger allotment. Listed in `tb/pending` as the top's die goal and the
  floorplan check's die and partition outline rows.
- The top's setup slack is +0.089 ns at sign-off, on the recovery check of an
  event counter's reset behind a chain of repair cells (runs/closure-2). It
  passes with little in hand, and a change that moves the top's timing may
  take it below zero.
- The kit's density rules fail on both final GDS files, on Activ and on every
  metal, since the layouts hold no fill (runs/density-2). The chip must add
  fill. The kit's extra DRC rules were not run at either level (`[decks]
  extra_rules = false`, as sign-off allows above 10,000 cells).
- Four mutants of the partition's draw and three of the top's survive the
  bench, each with its reason in runs/mutants-7; the top's frame counter carry
  is reached only by the counter unit check.
- Static IR drop is fed over every TopMetal1 pin of the top, which assumes a
  chip grid that reaches each of them (integration notes, Power and layers).
- The equivalence checker does not decide the top's final netlist against the
  RTL directly (exit 2, runs/equiv-1); it is proved through the placed netlist,
  against the RTL and then register by register against the final netlist.
  The scan path is not compared, and glitches on clocks and resets are not
  looked for.
- The netlist simulations have no cell or wire delays.

`tb/pending` lists every sign-off item that is open, with its figure.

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
full size through detailed routing, the engineering change of each level, fill
and GDS (`make flow`); `signoff run --only
placement,macros,grid,routing,antenna,constrained,exceptions,slack` on each
final layout; `signoff run --early` on each placed level; the equivalence
proofs of the final netlists; the floorplan and scan check (`make
check-floorplan`); the scan shift and four-state simulations, the stop-restart
and workload figures of the final netlists and the counter unit check; and the
hand-off views (`make handoff`). It ends with a line `N passed, N failed`.
A run of `.ci/run` from a clean clone of commit 56eb27a (release 1.1 with its records), with an empty HOME and the machine otherwise idle, ended with `19 passed, 0 failed` in 32 minutes.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off on the
partition and then on the top, and runs every project check: the floorplan and
scan check, scan shift, four-state, flat timing, the clock tree check,
equivalence, the netlist figures and the counter unit check. It fails at the
end if any step failed. Other targets: `make <stage>-<level>` for the stages
synth, floorplan, place, cts, grt, route, eco and final; `make
outline`; `make area-units`; `make pictures`; `make density-<level>`, the kit's
density deck on a final GDS (it fails while the layout holds no fill); `make handoff` and `make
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
