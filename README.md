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
78c055a, run release-6): the four partitions, the spine with the switch and
counters at its centre, and the remap and topology tables at its two ends.
`doc/ringlet_port_routed.png` shows the routed partition.

**Status: release 2.2 (commit 78c055a): the partition is SIGNOFF PASS at the release bars (29 passed), and so is the top (31 passed). `make signoff` from a clean clone passed with every project check, on commit 8cc75be (runs/release-7) and on commit b1fbe74 (runs/release-8), which adds the path bench and a flat-timing report label and leaves the RTL, constraints and layout of release 2.2 unchanged; both rebuilt the final layouts of both levels byte for byte.** Release 2.2 mends an
AHB write that `hresetn` alone cut in its first data-phase cycle, which release
2.1 passed on with the data of a master already in reset (Release 2.2 below,
runs/faults-2). The partition's RTL and layout are release 2.1's; the top was
laid out again, on the same outline (die 6.962 mm2, 5277.12 x 1319.22 um).

## Targets and measured results

Figures come from the run named (records in `runs/`). Release-6 figures are from
the layouts of commit 78c055a, whose partition layout is that of commit a05c598
(run release-5). Runs release-7 and release-8 rebuilt those layouts byte for
byte from clean clones and gave every release-6 figure again. Sign-off
figures are from `signoff run` on the final layouts, flat figures from `make
flat-timing clock-tree` (both netlists, each copy's extracted parasitics), and
the stop-restart and workload figures on the netlists from `make
netlist-figures`, which simulates without cell or wire delays, so that timing
on the routed netlists rests on sign-off's slack and crossing checks of the
extracted layout.

| target | specification | measured | run | state |
|---|---|---|---|---|
| clk_core period, partition | 8.0 ns, every mode and corner | met; setup 0 ns at the latch inputs, which borrow within the 2.0 ns bound; hold +0.075 ns (sign-off at the release bars, worst of both modes and three corners) | release-5 | met |
| clk_core period, top | 8.0 ns | met; setup 0 ns at the latch inputs, hold +0.103 ns (sign-off at the release bars, with the partitions' views) | release-6 | met |
| hclk, rclk periods | 20 ns, 12.8 ns | met in every mode and corner (sign-off slack check of both levels) | release-6 | met |
| switch, configuration, MAC and AHB paths, flat | met in func and shift at both corners | met in both modes at both corners (0 failed checks) | release-6 | met |
| clk_core insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.263 ns, 0.499 ns | release-6 | met |
| rclk insertion and skew | at most 4.6 ns and 0.5 ns | 1.667 ns, 0.457 ns (each copy) | release-6 | met |
| hclk insertion and skew | at most 2.7 ns and 0.5 ns | 1.482 ns, 0.010 ns | release-6 | met |
| port skew at the port registers | 0.5 ns (0.6 ns on hclk) | every port register within its limit at every corner (sign-off clocks check of both levels) | release-6 | met |
| clock pin slew | at most 150 ps at the typical corner | partition 87.4 ps, top 64.6 ps (worst register clock pin) | release-6 | met |
| slew, capacitance, fanout | within the kit's limits | no pin over a limit at either level (sign-off electrical check) | release-6 | met |
| cells | about 128,000 at the planned 32 contexts; about 70,400 estimated at 8 | 104,755 synthesized at 8 contexts (4 x 19,530 + 26,635) | release-6 | within the size limits of both levels |
| SRAMs | 24 | 24 placed and routed | release-6 | met |
| die | 4:1, at most 7.0 mm2 | 4:1, 6.962 mm2 (5277.12 x 1319.22 um) | release-6 | met |
| utilization at the start of placement | 62% +- 5% (standard cells over the core less macros and halos) | partition 66.9%, top 61.3%, flat 65.2% (floorplan check) | release-6 | met |
| router DRC, kit DRC, LVS | none | 0 router violations, DRC (main rules) and LVS pass at both levels | release-6 | met |
| kit density rules | the kit's minimums | fail the global minimums of Metal1 to TopMetal2 at both levels, and Activ and the Metal2 to Metal5 windows at the top, since the layouts hold no fill; no maximum fails | density-3, layouts of 308f6d9 (release 2.0) | the chip must add fill |
| throughput | at least 10.0 Gb/s | 10.0 on the RTL (workload, mixed and 24-byte windows), 10.0 on the final netlists | release-6 | met |
| isolation | at most 24 core cycles | 12 on the RTL, 12 on the final netlists | release-6 | met |
| restart | at most 300 core cycles | 52 on the RTL, 52 on the final netlists | release-6 | met |
| frame errors | 0 | 0 on the RTL, 0 on the final netlists | release-6 | met |
| bench on the netlists | all runs pass | partition gatesim 24 of 24; top gatesim 24 of 24 | release-6 | met |
| mutants, top-level bench alone | 85% of 30, 70% of 20 control | partition 26 of 30 and 20 of 20; top 28 of 30 and 18 of 20 | release-6 | met |
| mutants, with the further benches | not a release bar | partition 29 of 30 and 20 of 20 (survivor 12 cannot be seen); top 30 of 30 and 20 of 20 | mutants-9 | reported |
| coverage | 90% of lines and branches | partition 98.7% and 97.8%, top 98.7% and 97.6% | release-6 | met |
| power on the workload | reported | partition 28.8 mW; block 174.5 mW, of which 117.6 mW in the partitions and memories (typical corner) | release-6 | reported |
| static IR drop | 2.0% partition, 1.0% top | partition 0.086% and 0.076%; top 0.138% and 0.141%, fed at every TopMetal1 pin | release-6 | met |
| scan shift through every chain, netlist | every chain shifts | 4 of 4 partition chains, 20 of 20 top chains (final netlists) | release-6 | met |
| no unknown control output after reset, netlist | none | every control output of both levels known after reset (final netlists) | release-6 | met |
| equivalence with the RTL | proved | partition final netlist: equivalent; top placed netlist: equivalent, and top final netlist equivalent to the placed one from the first frame, registers free | release-6 | met; the top's direct proof is not run |
| MAC-edge pin order | as the integration notes give it | 396 pins in place (floorplan check) | release-6 | met |

The setup figure of both levels reads 0 ns, since sign-off reports the slack of
a latch input that borrows as 0. On the earlier layout of commit c0ba882 the
largest borrow at the top was 0.768 ns in the functional mode and 1.118 ns in
shift (runs/signoff-7), under the 2.0 ns bound that the constraints of both
levels set; it was not measured again on the release layouts, whose slack check
passes with the same bound.

## Release 2.2

Release 2.2 has the interface, testbench, outline and partition layout of
release 2.1, and mends one fault of its top RTL (runs/faults-2; design review
row R53):

- With `hresetn` taken to the AHB state machine through its edge synchronizer,
  a write whose first data-phase cycle `hresetn` cut was launched with the
  HWDATA of a master already in reset, and the register read 0 afterwards. The
  register decode on clk_core now takes `hresetn` through a two-flop
  synchronizer, bounded to 4.0 ns from the pin, and drops every request that
  the AHB side launched after `hresetn` fell. No cycle is added to an access. A
  form that held the launch for three hclk edges moved every write 60 ns later
  and failed the top-level bench's `meters` run.
- The integration notes no longer ask anything of the master or the MAC at
  their resets. A word that the MAC changes as `rrstN_n` falls belongs to a
  frame that the reset cancels (partition bench run `mac_reset_window`), and the
  interface now states which statuses and drops near the fall are kept.
- A bench beside the top-level one, `tonopah_mrb_reset_tb` (run `hresetn_cut`),
  cuts writes to REMAP_LO, a port's SHAPER_BURST and FLOOD_SEL with `hresetn`
  and a master that resets at once; it fails 30 of 56 cases on release 2.1.
  `make signoff` runs each level's further benches through sign-off's coverage
  check, since a release run leaves them out.
- Top layout: the antenna diodes of the partitions' core-side input pins stand
  20 um into the spine, without which the top's detailed route did not
  converge on the new netlist; the top's wires are spread off the tracks once
  the route is clean; and the engineering change stage buffers a port-driven
  net at its port, splits one net that sign-off's extraction read as open,
  buffers every partition's clock pin or none, and puts a delay cell in front
  of each AHB output (runs/faults-2).

| figure | release 2.1 (a05c598) | release 2.2 (78c055a) |
|---|---|---|
| register after a write cut by `hresetn` in its first data-phase cycle (bench `hresetn_cut`) | 0 in 30 of 56 cases | old or new value in 56 of 56 |
| cells, top | 26,672 | 26,635 |
| cell area after routing, top | 852,414 um2 | 860,370 um2 |
| hold, top | +0.104 ns | +0.103 ns |
| power on the workload, block | 174.5 mW | 174.5 mW |
| flat clk_core window | 0.515 ns | 0.499 ns |

After release 2.2, and with its RTL, constraints and layout unchanged, the path
bench `tonopah_mrb_paths_tb` (runs `flood_lanes`, `status`, `restart_drain`,
`lane_share_ringlet0` and `lane_share_ringlet1`) runs beside the top-level bench
at both levels, and catches the mutant survivors of the release draws that can
be seen at the pins (runs/mutants-9); and the flat timing report counts the
latch inputs that borrow, whose slack reads exactly 0, apart from misses.

To rebuild release 2.2, check out commit b1fbe74 or later in a clean clone with
`build/` empty and run `make NUM_CORES=8 signoff SIGNOFF_ARGS="--release -j 11"`.
Run release-8 did so (3 h 28 min, part of it beside other runs), and run
release-7 did the same on commit 8cc75be with `-j 12` (2 h 36 min).

## Release 2.1

Release 2.1 has the interface, testbench and outline of release 2.0 and mends
four faults of its RTL (runs/faults-1; design review rows R49 to R52):

- The shaper now holds the B-excess and C queues at a fair rate of 0 as well.
  Before, it let up to SHAPER_BURST bytes and a frame of them leave after every
  reset and restart.
- The egress lane's oldest-word register refills from the input whenever the
  ring is empty, so a lane takes one word per cycle. Before, every stream
  through a lane, refused frames included, was paced to about 0.6 words per
  cycle by `egr_full`.
- `hresetn` and the core reset as seen on hclk pass a two-flop synchronizer that
  asserts on an hclk edge (`reset_edge_sync`), and `rrst_n` reaches each
  partition's header check and MAC transmit through one on rclk. No reset now
  changes, between edges, what registers of another reset sample. HREADYOUT,
  HRESP, the MAC-facing outputs and the stop detector's toggle, which no other
  register samples, still follow their reset at once.
- The partition bench has two more runs, `shaper_zero_rate` and
  `refused_rate`, which fail on release 2.0. The sign-off crossing rows of the
  three resets name only the synchronizers that each reaches.
- The outline takes the partition at 66.7%, which keeps release 2.0's outline
  with the fixes' 45 more partition cells, and the engineering change stage
  places a buffer behind a macro's output pin beside that pin.

| figure | release 2.0 (8c698e9) | release 2.1 (a05c598) |
|---|---|---|
| refused frame on a lane, cycles for 200 words (partition bench) | 317, `egr_full` high in 120 | 200, `egr_full` low |
| B-excess and C frames started at a fair rate of 0 (partition bench) | 4 of 4 | 0 of 4 |
| cells, partition and top | 19,490 and 26,630 | 19,530 and 26,672 |
| cell area after routing, partition and top | 496,921 and 855,609 um2 | 512,270 and 852,414 um2 |
| hold, partition and top | +0.082 and +0.079 ns | +0.075 and +0.104 ns |
| power on the workload, partition and block | 28.6 and 174.0 mW | 28.8 and 174.5 mW |
| flat clk_core window and rclk skew | 0.470 and 0.457 ns | 0.515 and 0.457 ns |
| mutants, partition (all, control) | 26 of 30, 19 of 20 | 26 of 30, 20 of 20 |

To rebuild release 2.1, check out commit a05c598 or later in a clean clone with
`build/` empty and run `make NUM_CORES=8 signoff SIGNOFF_ARGS="--release -j 8"`.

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
with review rows R1 to R53; the RTL of both levels (below); the self-checking
testbench with its reference model, twelve runs, the partition bench with
eight runs, the AHB reset bench with one and the path bench with five; constraints by mode and by clock
and interface; synthesis, floorplan, macro and pin placement, power grid, scan,
clock trees, global and detailed routing, an engineering change stage at both
levels, antenna repair, fill cells and GDS at both levels; the floorplan and
scan check, with the MAC-edge pin order of the integration notes; scan shift
and four-state simulations of the final netlists; the stop-restart and
workload figures on the final netlists; the counter unit check; equivalence of
each final netlist with the RTL; the hand-off views. The die is 6.962 mm2,
within the chip's 7.0 mm2. The RTL faults of release 2.0 (runs/faults-1) and
the AHB write cut by `hresetn` of release 2.1 (runs/faults-2) are mended and
laid out. Flat timing and every clock tree target are met on the release 2.2
layouts, and both levels are SIGNOFF PASS at the release bars (runs/release-6),
also in `make signoff` from clean clones of commits 8cc75be and b1fbe74
(runs/release-7, runs/release-8).

Open, with the reasons:
- The register decode's guarantee against an `hresetn` that cuts an access
  rests on the 4.0 ns bound of `hresetn` to its synchronizer, which static
  timing checks, and on the request toggle and `hresetn` passing synchronizers
  of the same depth; no simulation with delays checks it. A write that
  `hresetn` cuts just after its launch edge may be dropped as well.
- The top's route needs the diode offset and converged in one call of 16
  minutes; its global route still overflows in front of the partitions'
  densest pin groups (about 5,000 tracks, as at release 2.1), so a later
  change of the top's netlist may need another look at that area.
- The top's engineering change names one net to split
  (`ECO_SPLIT_NETS`), which belongs to this layout; a changed layout must be
  checked for nets that sign-off's extraction reads as open.
- An `hresetn` that falls again within two hclk edges of its release reaches
  the AHB state machine at once, as at release 2.1 (runs/faults-1).
- Sign-off does not judge reset-domain crossings. That no reset changes
  between edges what a register of another reset samples rests on the
  structure, which the narrowed crossing rows hold in place, and on a reading
  of both levels; static timing leaves the paths through the registers' clear
  arcs untimed.
- The kit's density deck fails on the GDS of release 2.0, since the layouts
  hold no fill: the global minimums of Metal1 to TopMetal2 at both levels, and
  Activ and 30, 2, 21 and 34 windows of Metal2 to Metal5 at the top
  (runs/density-3); it was not run on release 2.1's GDS, which also holds no
  fill. The chip must add fill. The kit's extra DRC rules were not run at either
  level (`[decks] extra_rules = false`, as sign-off allows above 10,000 cells).
- The ringlet clock skew is 0.457 ns against 0.5 ns, with little margin: four
  clock gates on `rclk` stay late, since no earlier net of their branch is left
  (runs/closure-4). The flat clk_core window is 0.499 ns against 0.7 ns.
- The two east edge `VDD` straps are 1.64 um wide, too narrow for a column of
  TopVia2 cuts with their enclosure (integration notes, Feeding the straps).
- Mutant survivors of the release draws, with the locked top-level bench
  alone, which is what counts at a release: the partition's 11, 12, 16 and 31
  (26 of 30, 20 of 20) and the top's 0, 21, 91 and 94 (28 of 30, 18 of 20;
  runs/release-7). With the further benches, sign-off's own mutant checks
  catch all but partition survivor 12 (partition 29 of 30 and 20 of 20, top 30
  of 30 and 20 of 20, runs/mutants-9): the path bench `tonopah_mrb_paths_tb`
  catches the top's four and the partition's 16, and the partition bench 11
  and 31. Survivor 12 turns a write of a descriptor queue's aborted bit into an
  OR, which gives the same bit, since the bit is cleared when the descriptor is
  reserved (runs/mutants-8); it cannot be seen at the pins.
- The locked reference model's forward() takes a flood count of 0 as a TTL,
  where the interface (Forwarding, rule 2) makes that ringlet unusable. The
  locked top-level bench never writes a flood count of 0, so its runs are not
  affected; the path bench decides its floods itself.
- The interface states no bound on how soon a change of `macN_fair_rate` or
  `mac_wrap` shows in PORT_STATUS. The path bench's `status` run reads it 16
  core cycles after the change, which holds with `rclk` running and with the
  short stops it plays, not across a stop of the port.
- The class B queue memory of an egress port serves two backlogged lanes with
  little margin: reckoned from its port schedule, about 0.34 of its 64-bit
  words a cycle for each lane, against the 0.3125 that the ringlet rate
  needs. The path bench's `lane_share` runs pass with at most 8 held cycles
  in 300; no run measures the margin.
- The locked top-level bench's twelve runs take 611 s in all at the top
  (sign-off's note in runs/release-8), against the 40 s that sign-off's
  guidance gives for all runs of a bench together, which makes its gate-level
  and mutant checks long; the bench is locked, so this is listed, not changed.
- The path bench's `restart_drain` and `lane_share` runs place their stimulus
  by the current design's timing (the cycle at which a cut frame reaches the
  switch, the cycle at which the MAC is freed), so a change of latency may
  need them retimed.
- Latch files: the latch cells themselves are tested by the chip's functional
  patterns, not by scan, and this project makes no fault coverage figure. That
  the latch files behave as the flop arrays did rests on the two benches, since
  equivalence compares each netlist with its own RTL.
- Static IR drop is fed over every TopMetal1 pin of the top, which assumes a
  chip grid that reaches each of them (integration notes, Power and layers).
- The netlist simulations have no cell or wire delays, and shift power with
  every latch following its write stage is not estimated.
- CI leaves out the mutant check (How to build and test). A run of `.ci/run`
  from a clean clone of commit 35e7bfa ended with `19 passed, 0 failed` after
  85 minutes, on a machine that three sign-off runs shared; with one run beside
  it, at release 2.0, it took 36 minutes, over the 30 minutes aimed at.
- The largest latch borrow was not measured on the release layouts.
- The port_up wire delay in the integration notes is still that of release
  1.1.

`tb/pending` lists every sign-off item that is open, with its figure. It is
empty: both levels are SIGNOFF PASS at the release bars.

## RTL freeze

The RTL of release 2.0 was frozen at commit de87009, and the outline in use was
fixed from it (commit d6cd24f). Release 2.1 changes the RTL only to mend the
four faults of runs/faults-1, and keeps the outline with the partition at
66.7% (commit 874cced). Release 2.2 changes only the top's register decode and
its instance (runs/faults-2, commit ac9b675) and keeps that outline. Each change since release 1.1 has its reason in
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
| standard cells with scan, flat | 2.399 mm2 (2.402 mm2 at release 2.1) |
| outline (partition 66.7%, top 62%) | die 5277.12 x 1319.22 um (6.962 mm2), partition 2606.88 x 502.74 um, spine 275.94 um |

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
clean clone of commit 35e7bfa, with an empty HOME and the locked files beside
it, ended with `19 passed, 0 failed` after 85 minutes, while three sign-off
runs shared the machine (runs/release-5).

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
