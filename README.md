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

The picture is the routed top level (cell density, run signoff-2, commit
b25dc24): the four partitions, the spine with the switch and counters at its
centre, and the remap and topology tables at its two ends.
`doc/ringlet_port_routed.png` shows the routed partition.

**Status: routed to GDS at both levels, RTL frozen, not signed off.** Both
whole sign-off runs are SIGNOFF OPEN (runs/signoff-3). The partition passes 27
checks, DRC, LVS, timing in both modes at all three corners and gatesim among
them, and its mutant check is open at 25 of 30 against 26. The top passes 29
checks, and only its levels check is open, because that check takes only a
passing run of the partition. The die is over the chip's area allotment (see
Closed and open).

## Targets and measured results

Figures come from the runs named (records in `runs/`), at the commit given.
Sign-off figures are from `signoff run` on the final layouts; flat figures from
`make flat-timing clock-tree` (both netlists, each copy's extracted parasitics).
The layouts of runs signoff-2 and signoff-3 come from commit b25dc24 (rebuilt
unchanged at 561ac2d). Run signoff-3 was made at commit 4476696, with the bench
of bfcdd16.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clk_core period, partition | 8.0 ns, every mode and corner | +0.789 ns setup, +0.095 ns hold (sign-off, worst of both modes and three corners) | signoff-3, 4476696 (layouts of b25dc24) | met |
| clk_core period, top | 8.0 ns | +0.275 ns setup, +0.091 ns hold (sign-off, with the partitions' views) | signoff-3, 4476696 (layouts of b25dc24) | met |
| hclk | 20 ns | met in every mode and corner (sign-off slack check, 42 of 42 items) | signoff-3, 4476696 (layouts of b25dc24) | met |
| switch, configuration, MAC and AHB paths, flat | met in func and shift at both corners | every flat check passes; switch +3.70 ns, configuration +3.14 ns, MAC in +1.91 ns setup at the slow corner in func | signoff-2, b25dc24 | met |
| clk_core insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.211 ns, 0.528 ns | signoff-2, b25dc24 | met |
| rclk insertion and skew | at most 4.6 ns and 0.5 ns | 1.72 ns, 0.39 ns | signoff-2, b25dc24 | met |
| hclk insertion and skew | at most 2.7 ns and 0.5 ns | 1.78 ns, 0.029 ns | signoff-2, b25dc24 | met |
| port skew, shift mode | 1.2 ns at the top | 0.29 ns (sign-off clocks check) | signoff-2, b25dc24 | met |
| cells | about 128,000 | 136,247 synthesized (4 x 26,757 + 29,219) | route-1, 53f68de | met (size check: within 1.5 times the plan) |
| SRAMs | 24 | 24 placed and routed | signoff-2, b25dc24 | met |
| die | 4:1, at most 7.0 mm2 | 4:1, 9.56 mm2 (6184.32 x 1546.02 um) | signoff-2, b25dc24 | **open** |
| utilization | 62% +- 5% | partition 66.5%, top 70.2%, flat 66.6% after routing | signoff-2, b25dc24 | top **open** |
| router DRC, kit DRC, LVS | none | 0 router violations; DRC (main rules) and LVS pass at both levels | signoff-3, 4476696 (layouts of b25dc24) | met |
| throughput | at least 10.0 Gb/s | 10.0 (workload run) | signoff-3, bfcdd16 | met |
| isolation | at most 24 core cycles | 12 | signoff-3, bfcdd16 | met |
| restart | at most 300 core cycles | 52 | signoff-3, bfcdd16 | met |
| frame errors | 0 | 0 | signoff-3, bfcdd16 | met |
| bench on the netlists | all runs pass | gatesim 24 of 24 items at both levels | signoff-3, 4476696 (layouts of b25dc24) | met |
| mutants | 85% of 30, 70% of 20 control | partition 25 of 30 and 18 of 20 (top-level bench and partition bench); top 27 of 30 and 18 of 20 | mutants-4, bfcdd16; mutants-3, 14b0c73 | partition **open** |
| coverage | 90% of lines and branches | partition 98.2% and 97.6%, top 98.2% and 97.1% | mutants-2, 3296898 | met |
| power on the workload | reported | partition 42.1 mW, top 236.2 mW (macros 169.3 mW) | signoff-3, 4476696 (layouts of b25dc24) | reported |
| static IR drop | 2.0% partition, 1.0% top | 0.11% and 0.21%, each fed over its TopMetal1 pins (ideal supplies at the pins) | signoff-3, 4476696 (layouts of b25dc24) | met, with that feed |
| scan shift through every chain, netlist | every chain shifts | 4 of 4 partition chains, 20 of 20 top chains (final netlists) | signoff-2, b25dc24 | met |
| no unknown control output after reset, netlist | none | 19 partition and 22 top outputs (final netlists) | signoff-2, b25dc24 | met |
| equivalence with the RTL | proved | partition final netlist: equivalent; top placed netlist: equivalent, and top final netlist equivalent to the placed one register by register | equiv-1, 93d2b4d (layouts of b25dc24) | met; the top's direct proof is undecided |

## Closed and open

Closed: the specification and interface (`doc/`), with review rows R1 to R28;
the RTL of both levels, frozen (below); the self-checking testbench with its
reference model, twelve runs; constraints by mode and by clock and interface;
synthesis, floorplan, macro and pin placement, power grid, scan, clock trees,
global and detailed routing, an engineering change stage at the top, antenna
repair, fill and GDS at both levels; the partition's LEF and one Liberty view a
corner, each written in a session of its own, used by the top; timing,
electrical, clock, crossing and constraint checks of sign-off at both levels;
the scan shift and four-state netlist checks; flat timing and the clock tree
check; coverage in CI.

Open, with the reasons:
- The partition's mutant check catches 25 of 30 against 26 (runs, mutants-3
  and mutants-4). Of the five survivors, two (the datapath clock gate left
  open) show only on the gated clock inside the partition, which sign-off's
  design check forbids a bench to reach. One (the receive FIFO full at 8 free
  words) shows at the partition's own ports as 8 words fewer taken before
  `mac_rx_ready` falls, but the documents give no figure for the words that
  the ingress holds, and the documented bound lies below the mutant's count.
  Two change nothing that the interface fixes. The partition is therefore
  SIGNOFF OPEN, and the top's levels check, which takes only a passing
  partition run, is open with it.
- The die is 9.56 mm2 against the 7.0 mm2 that the chip allots, and the top's
  own utilization is 70.2% against 62 +- 5%. The logic and macros need 5.79 mm2,
  so 62% needs 9.4 mm2 and more; `METER_CONTEXTS` is already 8, the least that
  the plan accepts (runs, place-7mm2).
- The floorplan check lists four items (partition outline, die area, and pins
  within 100 um of macro spans at both levels), each in `signoff/pending`.
- The top's static IR drop is fed over all its TopMetal1 straps, not over the
  chip's real feed points, which the chip's TopMetal2 grid sets and which are
  not known here.
- The equivalence checker does not decide the top's final netlist against the
  RTL directly: the job ends undecided (exit 2), also with every reset named
  (1222 s of an 1800 s budget, runs, equiv-1). The final netlist is proved
  through the placed one instead: the placed netlist against the RTL, and the
  final netlist against the placed one with the registers paired by name. A
  changed gate fails every job with NOT-EQUIVALENT and the cell named. The scan
  path is not compared, and glitches on clocks and resets are not looked for
  (`control_rule: off`); sign-off's crossing check covers the crossings.
- The kit's extra DRC rules and density are not run at either level
  (`[decks] extra_rules = false`, as sign-off allows above 10,000 cells).

`signoff/pending` lists every sign-off item that is open, with its figure.

## RTL freeze

The RTL is frozen at commit 2867182 with the fixes of R27 and R28. Later RTL
changes need a reason from a report, a review or a failing test. One has been
made since: commit 2c91f2c makes the two RTL assertions wait for a reset to
act, because the top's gate-level simulation stopped on one of them from a
random start (sign-off gatesim report). Nothing is synthesized from it.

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
full size through detailed routing, the top's engineering change, fill and GDS (`make flow`); `signoff run
--only placement,macros,grid,routing,antenna,constrained,exceptions,slack` on
each final layout, which fails on an illegal macro, an unconnected supply, an
unrouted net, a router DRC violation, an unconstrained endpoint, a constraint
that matches nothing or negative slack that `signoff/pending` does not list;
`signoff run --early` on each placed level; the equivalence proof of each final
netlist against the RTL (at the top, the placed netlist against the RTL and the
final netlist against the placed one); the floorplan and scan check (`make
check-floorplan`); the scan shift and four-state simulations of both final
netlists; and the hand-off files (`make handoff`). It ends with a line `N
passed, N failed`. A run of `.ci/run` from a clean clone at commit 4476696, with
an empty HOME, passed all 17 steps in 31 minutes, and its final layouts of both
levels matched the recorded build byte for byte (DEF).

`make signoff` rebuilds both levels to GDS and runs the whole sign-off on the
partition, then on the top. Other targets: `make <stage>-<level>` for the stages
synth, floorplan, place, cts, grt, route, eco (top only) and final; `make flat-timing` and
`make clock-tree`; `make scan-shift-<level>`, `make four-state-<level>` and the
failing demonstrations `make scan-shift-broken four-state-broken`; `make
equiv-<level>` and `make equiv-step-tonopah_mrb`; `make sizing`; `make
pictures`; `make handoff`.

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
