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

The picture is the routed top level (cell density, the layout of commit
308f6d9, runs closure-4 and release-4): the four partitions, the spine with the
switch and counters at its centre, and the remap and topology tables at its two
ends. `doc/ringlet_port_routed.png` shows the routed partition.

**Status: release 2.0 is signed off at both levels: the partition from a clean checkout of commit 8c698e9, the top on that checkout's build at commit 48ac21c (SIGNOFF PASS at the release bars, 31 passed).** The die is 6.962 mm2 (5277.12 x 1319.22 um), within the chip's 7.0 mm2, with clock-gated banks and latch files in place of most hold multiplexers and flop arrays (see Release 2.0). The release run of commit 8c698e9 (runs/release-4) cloned it into an empty folder with `build/` empty and an empty HOME and ran `make NUM_CORES=8 signoff SIGNOFF_ARGS="--release -j 8"`: the partition is SIGNOFF PASS at the release bars (29 passed), every project check passed (flat timing, clock trees, equivalence, scan shift, four-state, floorplan, netlist figures, counter unit), and the top passed 30 checks, DRC, LVS, gate-level simulation (24 of 24) and mutants (27 of 30, 18 of 20) among them, and failed only the record check: the recorded power counted the top's own cells (59.5 mW) where the whole run counts the block (174.0 mW). The figure was recorded again (commit 48ac21c), and the top's whole run at the release bars on that same build, at that commit, is SIGNOFF PASS with 31 checks passed, the record check among them (runs/release-4). No fresh clone of 48ac21c was built; its layout inputs are those of 8c698e9. The clock trees of both levels were changed for the project's flat timing, which now passes (clk_core window 0.470 ns, rclk skew 0.457 ns; runs/closure-4).

## Targets and measured results

Figures come from the run named (records in `runs/`), and all are from the
layouts of commit 308f6d9 unless another is named. Release-4 was made from a
clean checkout of commit 8c698e9 with `build/` empty; closure-4 on a scratch
build of 308f6d9 with seven threads, whose final DEF files equal the release
run's, dates aside. Sign-off figures are from
`signoff run` on the final layouts, flat figures from `make flat-timing
clock-tree` (both netlists, each copy's extracted parasitics), and the
stop-restart and workload figures on the netlists from `make netlist-figures`,
which simulates without cell or wire delays, so that timing on the routed
netlists rests on sign-off's slack and crossing checks of the extracted layout.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clk_core period, partition | 8.0 ns, every mode and corner | met; setup 0 ns at the latch inputs, which borrow within the 2.0 ns bound; hold +0.082 ns (sign-off at the release bars, worst of both modes and three corners) | release-4, 8c698e9 | met |
| clk_core period, top | 8.0 ns | met; setup 0 ns at the latch inputs, hold +0.079 ns (sign-off, with the partitions' views) | release-4, 8c698e9 | met |
| hclk, rclk periods | 20 ns, 12.8 ns | met in every mode and corner (sign-off slack check of both levels) | release-4 | met |
| switch, configuration, MAC and AHB paths, flat | met in func and shift at both corners | met in both modes at both corners; least hold +0.060 ns (AHB inputs, shift, fast) | closure-4, 308f6d9 | met |
| clk_core insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.961 ns, 0.470 ns (top's registers 3.491 to 3.845 ns, partitions' 3.509 to 3.961 ns) | closure-4, 308f6d9 | met |
| rclk insertion and skew | at most 4.6 ns and 0.5 ns | 1.863 ns, 0.457 ns (each copy; 1.406 to 1.863 ns) | closure-4, 308f6d9 | met |
| hclk insertion and skew | at most 2.7 ns and 0.5 ns | 0.924 ns, 0.012 ns | closure-4, 308f6d9 | met |
| port skew at the port registers | 0.5 ns (0.6 ns on hclk) | every port register within its limit at every corner (sign-off clocks check of both levels) | release-4 | met |
| clock pin slew | at most 150 ps at the typical corner | partition 75.6 ps, top 72.1 ps (worst register clock pin) | release-4, 8c698e9 | met |
| slew, capacitance, fanout | within the kit's limits | no pin over a limit at either level (sign-off electrical check) | release-4, 8c698e9 | met |
| cells | about 128,000 at the planned 32 contexts; about 70,400 estimated at 8 | 104,590 synthesized at 8 contexts (4 x 19,490 + 26,630) | release-4, 8c698e9 | within the size limits of both levels |
| SRAMs | 24 | 24 placed and routed | release-4, 8c698e9 | met |
| die | 4:1, at most 7.0 mm2 | 4:1, 6.962 mm2 (5277.12 x 1319.22 um) | outline-2, release-4 | met |
| utilization at the start of placement | 62% +- 5% (standard cells over the core less macros and halos) | partition 66.8%, top 61.4%, flat 65.1% | outline-2, 971e1a5 | met |
| router DRC, kit DRC, LVS | none | 0 router violations, DRC (main rules) and LVS pass at both levels | release-4, 8c698e9 | met |
| kit density rules | the kit's minimums | fail the global minimums of Metal1 to TopMetal2 at both levels, and Activ and the Metal2 to Metal5 windows at the top, since the layouts hold no fill; no maximum fails | density-3, layouts of 308f6d9 | the chip must add fill |
| throughput | at least 10.0 Gb/s | 10.0 on the RTL (workload, mixed and 24-byte windows), 10.0 on the final netlists | release-4, 8c698e9 | met |
| isolation | at most 24 core cycles | 12 on the RTL, 12 on the final netlists | release-4, 8c698e9 | met |
| restart | at most 300 core cycles | 52 on the RTL, 52 on the final netlists | release-4, 8c698e9 | met |
| frame errors | 0 | 0 on the RTL, 0 on the final netlists | release-4, 8c698e9 | met |
| bench on the netlists | all runs pass | partition gatesim 24 of 24, top gatesim 24 of 24 | release-4, 8c698e9 | met |
| mutants, top-level bench alone | 85% of 30, 70% of 20 control | partition 26 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | release-4, 8c698e9 | met |
| coverage | 90% of lines and branches | partition 98.2% and 97.5%, top 98.4% and 97.4% | release-4, 8c698e9 | met |
| power on the workload | reported | partition 28.6 mW; block 174.0 mW, of which the top's own cells 59.5 mW (typical corner) | release-4, 8c698e9 | reported |
| static IR drop | 2.0% partition, 1.0% top | partition 0.080% and 0.076%; top 0.137% and 0.140%, fed at every TopMetal1 pin | release-4, 8c698e9 | met |
| scan shift through every chain, netlist | every chain shifts | 4 of 4 partition chains, 20 of 20 top chains (final netlists) | release-4, 8c698e9 | met |
| no unknown control output after reset, netlist | none | every control output of both levels known after reset (final netlists) | release-4, 8c698e9 | met |
| equivalence with the RTL | proved | partition final netlist: equivalent; top placed netlist: equivalent, and top final netlist equivalent to the placed one from the first frame, registers free | CI run of 8c698e9 | met; the top's direct proof is not run |
| MAC-edge pin order | as the integration notes give it | 396 pins in place (floorplan check) | release-4, 8c698e9 | met |

## Release 2.0

Release 2.0 is an area derivative of release 1.1 with the same function,
interface and top-level testbench. It changes how storage is built (Tonopah-MRB
specification, Area plan; runs/area-2 and runs/outline-2):

- The partition's register banks take their clock from clock gates (131 gates,
  test enable `scan_en`) instead of holding their value through a multiplexer in
  front of every bit. The top's banks keep their multiplexers: gated, they saved
  0.025 mm2 in synthesis but cost 0.048 mm2 after the clock tree, and their
  reset behaviour failed the bench from a random power-up state.
- Storage written one word at a time and read later sits in latch files: a
  flop write stage, a clock gate for each word and active-high latches (the
  partition's lane rings, meter settings, receive check and ingress queues and
  MAC transmit buffer; the top's four switch stores with their frame and
  decision slots). The constraints bound the latches' time borrowing at 2.0 ns.
- The memories' keep-outs are fitted to their pins, tie cells are shared among
  up to eight loads, and the outline takes the partition at 66.5% and the top at
  62% of the outline script's estimate, within the 62 +- 5% band.

| figure | release 1.1 (b9a8971) | release 2.0 (8c698e9) |
|---|---|---|
| die | 8.21 mm2, 5730.72 x 1432.62 um | 6.962 mm2, 5277.12 x 1319.22 um |
| cells with scan, synthesis, flat | 2.958 mm2 | 2.399 mm2 |
| partition cells, synthesis | 26,757 (0.532 mm2 with scan) | 19,490 (0.421 mm2 with scan) |
| top cells, synthesis | 27,713 (0.828 mm2 with scan) | 26,630 (0.715 mm2 with scan) |
| flops, partition and top | 5,328 and 10,440 | 3,673 and 6,972, with 1,942 and 3,840 latches |
| utilization at the start of placement | partition 65.0%, top 63.4%, flat 64.6% | partition 66.8%, top 61.4%, flat 65.1% |
| cell area after routing, partition and top | 612,690 and 962,327 um2 | 496,921 and 855,609 um2 |
| partition setup and hold, worst of both modes and three corners | +0.613 ns, +0.092 ns | 0 ns at the borrowing latch inputs, +0.082 ns |
| top setup and hold | +0.089 ns, +0.100 ns | 0 ns at the borrowing latch inputs, +0.079 ns |
| power on the workload, partition | 46.9 mW | 28.6 mW (typical corner) |
| flat clk_core window and rclk skew | 0.586 ns, 0.392 ns | 0.470 ns, 0.457 ns |

The setup figure of both levels reads 0 ns, since sign-off reports the slack of
a latch input that borrows as 0. On the earlier layout of commit c0ba882 the
largest borrow at the top was 0.768 ns in the functional mode and 1.118 ns in
shift (runs/signoff-7), under the 2.0 ns bound that the constraints of both
levels set; it was not measured again on the release layout, whose slack check
passes with the same bound.

To rebuild release 1.1, check out commit b9a8971 in a clean clone with `build/`
empty and run `make NUM_CORES=8 signoff` (about 54 minutes on this machine).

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
with review rows R1 to R48; the RTL of both levels (below); the self-checking
testbench with its reference model, twelve runs, and the partition bench;
constraints by mode and by clock and interface; synthesis, floorplan, macro and
pin placement, power grid, scan, clock trees, global and detailed routing, an
engineering change stage at both levels, antenna repair, fill cells and GDS at
both levels; the floorplan and scan check, with the MAC-edge pin order of the
integration notes; scan shift and four-state simulations of the final
netlists; the stop-restart and workload figures on the final netlists; the
counter unit check; equivalence of each final netlist with the RTL; the
hand-off views. The die is 6.962 mm2, within the chip's 7.0 mm2
(runs/outline-2). Release 2.0 is signed off at the release bars: the partition
from a clean checkout of commit 8c698e9, the top on that checkout's build at
commit 48ac21c (runs/release-4). The top's
functional-mode setup on the `scan_in` wires is closed by the engineering
change stage's setup sizing (runs/closure-3). Flat timing and the clock tree
targets are met on the release layouts: late clock gates on the ringlet clock
move up their tree, and `clk_core` enters each partition through one delay cell
(runs/closure-4).

Open, with the reasons:
- The top's SIGNOFF PASS comes from a second whole run on the release run's
  build, at commit 48ac21c, which changes only the recorded power figure; no
  fresh clone of 48ac21c was built (runs/release-4).
- The kit's density deck fails on the release 2.0 GDS files, since the
  layouts hold no fill: the global minimums of Metal1 to TopMetal2 at both
  levels, and Activ and 30, 2, 21 and 34 windows of Metal2 to Metal5 at the top
  (runs/density-3). The chip must add fill. The kit's extra DRC rules were not
  run at either level (`[decks] extra_rules = false`, as sign-off allows above
  10,000 cells).
- The ringlet clock skew is 0.457 ns against 0.5 ns, with little margin: four
  clock gates on `rclk` stay 0.11 to 0.19 ns late, since no earlier net of
  their branch is left (runs/closure-4).
- The two east edge `VDD` straps are 1.64 um wide, too narrow for a column of
  TopVia2 cuts with their enclosure (integration notes, Feeding the straps).
- Mutant survivors: four of the partition's (11, 16, 30, and 91 in control)
  have partition bench runs that catch them, and the rest are argued with
  simulations or a proof (runs/mutants-8). Top mutant 0 (port 3 lane 0's flood
  flag) can be seen at the pins, but only the locked top-level bench counts at
  the top; a run that holds port 2 stopped while port 0 sends group and missed
  frames would catch it. With the new runs the partition's draw is 29 of 30 and
  20 of 20, survivor 12 alone being one that cannot be seen (runs/signoff-8);
  at a release only the top-level bench counts, 26 of 30 and 19 of 20.
- Latch files: the latch cells themselves are tested by the chip's functional
  patterns, not by scan, and this project makes no fault coverage figure. That
  the latch files behave as the flop arrays did rests on the two benches, since
  equivalence compares each netlist with its own RTL.
- Static IR drop is fed over every TopMetal1 pin of the top, which assumes a
  chip grid that reaches each of them (integration notes, Power and layers).
- The netlist simulations have no cell or wire delays, and shift power with
  every latch following its write stage is not estimated.
- CI leaves out the mutant check (How to build and test). A run of `.ci/run`
  from a clean clone of commit 8c698e9 took 36 minutes beside the release run,
  over the 30 minutes aimed at; its flow step alone took 16.5 minutes.
- The largest latch borrow was not measured on the release layouts (Release
  2.0).
- The top's engineering change stage ends with -0.008 ns of setup on its own
  slow extraction; sign-off's slack check, on its own extraction, passes (42 of
  42 items).

`tb/pending` lists every sign-off item that is open, with its figure. It is
empty: both levels are SIGNOFF PASS at the release bars on the layouts of
commit 308f6d9 (runs/release-4).

## RTL freeze

The RTL of release 2.0 was frozen at commit de87009, and the outline in use was
fixed from it (commit d6cd24f). Each change since release 1.1 has its reason in
its commit and in the Area plan: the partition's clock-gated banks, the latch
files at both levels, the MAC-facing registers on the ungated clock (port skew),
the counters' local reset stage (the top's reset recovery), and latches without
a reset pin where a file has no reset (routing at the switch).

| figure | value |
|---|---|
| cells, partition | 19,495 (0.368 mm2, 0.053 mm2 more with scan) |
| cells, top | 26,618 (0.614 mm2, 0.101 mm2 more with scan); 26,630 once the top's constraints bound the latch borrow (commit 2d278d9) |
| cells, flat | 104,598 |
| METER_CONTEXTS | 8 |
| standard cells with scan, flat | 2.399 mm2 |
| outline (partition 66.5%, top 62%) | die 5277.12 x 1319.22 um (6.962 mm2), partition 2606.88 x 502.74 um, spine 275.94 um |

## How to build and test

You need the machine's installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, and the
team's synthesis, place-and-route, simulation and equivalence tools.
`tools/README.rst` says which tool runs each step, with their versions.

The test command, which CI runs:

    make ci

It runs, each as a make target: `signoff lock`; `signoff run --only
lock,design,bench,coverage` on each level, in the background beside the flow;
the flow of both levels at full size through detailed routing, the engineering
change of each level, fill and GDS (`make flow`); `signoff run --only
placement,macros,grid,routing,antenna,constrained,exceptions,slack` on each
final layout; `signoff run --early` on each placed level; the equivalence
proofs of the final netlists; the floorplan and scan check (`make
check-floorplan`); the scan shift and four-state simulations, the stop-restart
and workload figures of the final netlists and the counter unit check; and the
hand-off views (`make handoff`). It ends with a line `N passed, N failed`.

CI leaves out the mutant check. With the latch files the partition's mutant
check took 2,934 s on four cores (run port-mut4, runs/signoff-7), against 349 s
at release 1.1 (runs/mutants-7), and the CI of the last landing, which ran it at
both levels, took 136 minutes. The mutant check runs in each level's whole
sign-off run and in the release run (`make signoff`). A run of `.ci/run` from a
clean clone of commit 8c698e9, with an empty HOME and the locked files beside
it, ended with `19 passed, 0 failed` in 36 minutes, while the release run
shared the machine.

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
