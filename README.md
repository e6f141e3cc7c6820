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
c0ba882, runs signoff-7 and release-3): the four partitions, the spine with the
switch and counters at its centre, and the remap and topology tables at its two
ends. `doc/ringlet_port_routed.png` shows the routed partition.

**Status: the partition of release 2.0 is released; the top is not yet signed off.** The die is 6.962 mm2 (5277.12 x 1319.22 um), within the chip's 7.0 mm2, with clock-gated banks and latch files in place of most hold multiplexers and flop arrays (see Release 2.0). The clean-clone release run of commit f53230b (runs/release-3) signed the partition off at the release bars (`signoff run --release`, SIGNOFF PASS). Its top run failed the crossing check, because scan stitching had left the fabric reset synchronizer's first stage in front of a lockup latch. The top's engineering change stage now moves such a stage (commit 70ff806); its whole run on that layout had passed 27 checks, gate-level simulation (24 of 24) among them, with the mutant check still running when this was written (runs/signoff-8). The project's flat timing fails the clk_core window and the rclk skew (runs/signoff-7). Release 1.1 (commit b9a8971) remains the last release of the top.

## Targets and measured results

Figures come from the run named (records in `runs/`). Release-3 was made from
a clean checkout of the commit given with `build/` empty; signoff-6 and
signoff-7 on the build in use, whose final DEF files equal a clean-clone
build's of the same commit. Sign-off figures are from
`signoff run` on the final layouts, flat figures from `make flat-timing
clock-tree` (both netlists, each copy's extracted parasitics), and the
stop-restart and workload figures on the netlists from `make netlist-figures`,
which simulates without cell or wire delays, so that timing on the routed
netlists rests on sign-off's slack and crossing checks of the extracted layout.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clk_core period, partition | 8.0 ns, every mode and corner | met; setup 0 ns at the latch inputs, which borrow within the 2.0 ns bound; hold +0.066 ns (sign-off at the release bars, worst of both modes and three corners) | release-3, f53230b | met |
| clk_core period, top | 8.0 ns | met; setup 0 ns at the latch inputs, hold +0.106 ns (sign-off, with the partitions' views) | signoff-7, c0ba882 | met on that layout |
| hclk, rclk periods | 20 ns, 12.8 ns | met in every mode and corner (sign-off slack check of both levels) | release-3, signoff-7 | met |
| switch, configuration, MAC and AHB paths, flat | met in func and shift at both corners | met in func at both corners; AHB input hold in shift mode -0.183 ns (slow) and -0.072 ns (fast) | signoff-7, c0ba882 | **open** |
| clk_core insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.445 ns, 0.918 ns (top's registers 4.142 to 4.445 ns, partitions' 3.528 to 3.871 ns) | signoff-7, c0ba882 | **open** |
| rclk insertion and skew | at most 4.6 ns and 0.5 ns | 2.259 ns, 1.016 ns (SRAM clock pin 1.242 ns, latest register 2.257 ns) | signoff-7, c0ba882 | **open** |
| hclk insertion and skew | at most 2.7 ns and 0.5 ns | 1.304 ns, 0.009 ns | signoff-7, c0ba882 | met |
| port skew at the port registers | 0.5 ns (0.6 ns on hclk) | every port register within its limit at every corner (sign-off clocks check of both levels) | release-3, signoff-7 | met |
| clock pin slew | at most 150 ps at the typical corner | partition 72.7 ps, top 72.6 ps (worst register clock pin) | release-3, signoff-7 | met |
| slew, capacitance, fanout | within the kit's limits | no pin over a limit at either level (sign-off electrical check) | release-3, signoff-7 | met |
| cells | about 128,000 at the planned 32 contexts; about 70,400 estimated at 8 | 104,590 synthesized at 8 contexts (4 x 19,490 + 26,630) | release-3, f53230b | within the size limits of both levels |
| SRAMs | 24 | 24 placed and routed | release-3, f53230b | met |
| die | 4:1, at most 7.0 mm2 | 4:1, 6.962 mm2 (5277.12 x 1319.22 um) | outline-2, release-3 | met |
| utilization at the start of placement | 62% +- 5% (standard cells over the core less macros and halos) | partition 66.8%, top 61.4%, flat 65.1% | outline-2, 971e1a5 | met |
| router DRC, kit DRC, LVS | none | partition: 0 router violations, DRC (main rules) and LVS pass; top: 0 router violations, DRC and LVS not run to the end on the release 2.0 layout | release-3, f53230b | partition met; top open |
| kit density rules | the kit's minimums | not run on the release 2.0 GDS; on release 1.1's they failed on Activ and every metal, since the layouts hold no fill | density-2, b9a8971 | the chip must add fill |
| throughput | at least 10.0 Gb/s | 10.0 on the RTL (workload, mixed and 24-byte windows), 10.0 on the final netlists | release-3, f53230b | met |
| isolation | at most 24 core cycles | 12 on the RTL, 12 on the final netlists | release-3, f53230b | met |
| restart | at most 300 core cycles | 52 on the RTL, 52 on the final netlists | release-3, f53230b | met |
| frame errors | 0 | 0 on the RTL, 0 on the final netlists | release-3, f53230b | met |
| bench on the netlists | all runs pass | partition gatesim 24 of 24; top gatesim 24 of 24 on the layout of 971e1a5 | release-3, signoff-6 | partition met; top not run on the release 2.0 layout |
| mutants, top-level bench alone | 85% of 30, 70% of 20 control | partition 26 of 30 and 19 of 20; top 27 of 30 and 18 of 20 (scratch build of the frozen RTL) | release-3, mutants-8 | met |
| coverage | 90% of lines and branches | partition 98.2% and 97.5%, top 98.4% and 97.4% | release-3, CI run of e5eaebb | met |
| power on the workload | reported | partition 28.6 mW, top's own cells and SRAMs 57.9 mW, about 172 mW for the block (typical corner) | release-3, signoff-7 | reported |
| static IR drop | 2.0% partition, 1.0% top | partition 0.083% and 0.072%; top 0.124% and 0.150% on the layout of 971e1a5, fed at every TopMetal1 pin | release-3, signoff-6 | partition met; top not run on the release 2.0 layout |
| scan shift through every chain, netlist | every chain shifts | 4 of 4 partition chains, 20 of 20 top chains (final netlists) | release-3, f53230b | met |
| no unknown control output after reset, netlist | none | every control output of both levels known after reset (final netlists) | release-3, f53230b | met |
| equivalence with the RTL | proved | partition final netlist: equivalent; top placed netlist: equivalent, and top final netlist equivalent to the placed one register by register | release-3, f53230b | met; the top's direct proof is not run |
| MAC-edge pin order | as the integration notes give it | 396 pins in place (floorplan check) | release-3, f53230b | met |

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

| figure | release 1.1 (b9a8971) | release 2.0 (partition f53230b; top c0ba882) |
|---|---|---|
| die | 8.21 mm2, 5730.72 x 1432.62 um | 6.962 mm2, 5277.12 x 1319.22 um |
| cells with scan, synthesis, flat | 2.958 mm2 | 2.399 mm2 |
| partition cells, synthesis | 26,757 (0.532 mm2 with scan) | 19,490 (0.421 mm2 with scan) |
| top cells, synthesis | 27,713 (0.828 mm2 with scan) | 26,630 (0.715 mm2 with scan) |
| flops, partition and top | 5,328 and 10,440 | 3,673 and 6,972, with 1,942 and 3,840 latches |
| utilization at the start of placement | partition 65.0%, top 63.4%, flat 64.6% | partition 66.8%, top 61.4%, flat 65.1% |
| cell area after routing, partition and top | 612,690 and 962,327 um2 | 495,988 and 856,302 um2 |
| partition setup and hold, worst of both modes and three corners | +0.613 ns, +0.092 ns | 0 ns at the borrowing latch inputs, +0.066 ns |
| top setup and hold | +0.089 ns, +0.100 ns | 0 ns at the borrowing latch inputs, +0.106 ns |
| power on the workload, partition | 46.9 mW | 28.6 mW (typical corner) |
| flat clk_core window and rclk skew | 0.586 ns, 0.392 ns | 0.918 ns, 1.016 ns (open) |

The setup figure of both levels reads 0 ns, since sign-off reports the slack of
a latch input that borrows as 0. The largest borrow at the top was 0.768 ns in
the functional mode and 1.118 ns in shift (runs/signoff-7), under the 2.0 ns
bound that the constraints of both levels set.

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
(runs/outline-2). The partition of release 2.0 is signed off at the release
bars from a clean checkout of commit f53230b (runs/release-3). The top's
functional-mode setup on the `scan_in` wires is closed by the engineering
change stage's setup sizing (runs/closure-3).

Open, with the reasons:
- The top is not signed off. In the release run its crossing check failed:
  scan stitching had left `u_fabric_reset.sync_stage1` last before a lockup
  latch in chain 0, so the first stage also drove the latch. The layout had
  moved with the 16 synthesis cells of the top's latch borrow bound. A first
  fix in the scan stitcher itself changed the top's placement, and its
  detailed routing ended with 19 violations at the switch, so it was taken
  back. The engineering change stage now trades such a stage's place in its
  chain with the nearest earlier flop, on the routed layout (commit 70ff806).
  On that layout the top's whole run at the release bars (`signoff run
  --release` on the build of commit 70ff806, after the partition's whole run
  there had passed; runs/signoff-8) passed 27 checks, among them crossings,
  slack, electrical, clocks, DRC, LVS, IR, power, bench, coverage and
  gate-level simulation (24 of 24). Its mutant check had not ended when this
  was written,
  so the top has no verdict yet, and no clean-clone release run of that commit
  was made. Release 1.1 remains the top's last release.
- Flat timing (`make flat-timing clock-tree`, the project's own check) fails on
  the layouts of release 2.0 (runs/signoff-7). The clk_core window is 0.918 ns
  against 0.7 ns: the top's registers take the clock 4.142 to 4.445 ns after
  the pin, the partitions' 3.528 to 3.871 ns. The rclk skew is 1.016 ns against
  0.5 ns, from the receive FIFO's SRAM clock pin (1.242 ns) to a receive check
  register (2.257 ns). In shift mode the AHB inputs miss hold by 0.183 ns
  (slow) and 0.072 ns (fast), since flat timing takes their budget's reference
  at the mean of both levels' `scan_clk` sinks. Sign-off, which times each
  level with the partitions' views, passes both modes at both levels. The fix
  is to delay the partitions' clock pins at the top after the tree, as the test
  clock already is at the fabric mux, and to balance the partition's SRAM clock
  pins with its registers, and then both layouts again. These checks were not
  run on the layouts of 971e1a5, which had the same partition.
- The kit's density deck was not run on the release 2.0 GDS files. On release
  1.1's it failed on Activ and every metal, since the layouts hold no fill
  (runs/density-2). The chip must add fill. The kit's extra DRC rules were not
  run at either level (`[decks] extra_rules = false`, as sign-off allows above
  10,000 cells).
- The top's engineering change stage leaves two scan enable pins of the switch
  stores' word clock gates at 0.917 and 0.915 ns of slew at its own slow
  extraction, above its 0.9 ns aim, because a clock gate is a held cell that
  takes no buffer in front of it. Sign-off's limit of 1.0 ns is met.
- The two east edge `VDD` straps are 1.64 um wide, too narrow for a column of
  TopVia2 cuts with their enclosure (integration notes, Feeding the straps).
- Mutant survivors: four of the partition's (11, 16, 30, and 91 in control)
  now have partition bench runs that catch them, and the rest are argued with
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
  from a clean clone of commit e5eaebb took 42 minutes beside the release run,
  over the 30 minutes aimed at; its flow step alone took 23 minutes.
- The integration notes' clock, power and IR figures for the top are still
  those of release 1.1 or of the layout of 971e1a5, as they say.

`tb/pending` lists every sign-off item that is open, with its figure. It is
empty: no sign-off check of either level is known to fail on the layouts of
commit 70ff806.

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
clean clone of commit e5eaebb, with an empty HOME and the locked files beside
it, ended with `19 passed, 0 failed` in 42 minutes, while the release run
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
