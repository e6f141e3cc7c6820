Release run of commit 8c698e9
=============================

Commit 8c698e9 holds the clock tree changes of commit 308f6d9 and the figures
recorded on their layouts (runs/closure-4). The run cloned it into an empty
folder, with ``build/`` empty, an empty HOME and the locked files beside the
clone, and ran::

    make NUM_CORES=8 signoff SIGNOFF_ARGS="--release -j 8"

It started at 07:46 and ended after 11,344 s with exit 2. A CI run of the same
commit and the kit's density deck shared the machine for part of it. The final
DEF files of both levels equal those of the seven-thread build of closure-4,
dates aside.

Partition
---------

::

    SIGNOFF PASS ringlet_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Every bar of a release was applied and nothing was open. The partition of
release 2.0 is this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release-3 (f53230b)
     - release-4 (8c698e9)
   * - cell area, placed and routed
     - 495,988 um2
     - 496,921 um2
   * - setup and hold, worst of both modes and three corners
     - 0 ns at the borrowing latch inputs; hold +0.066 ns
     - 0 ns at the borrowing latch inputs; hold +0.082 ns (shift, fast)
   * - power on the workload, typical corner
     - 28.6 mW
     - 28.6 mW
   * - static IR drop, VDD and VSS
     - 0.083%, 0.072%
     - 0.080%, 0.076% (at most 2%)
   * - coverage, lines and branches
     - 98.2%, 97.5%
     - 98.2%, 97.5%
   * - mutants by the top-level bench, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - gatesim, DRC (main rules), LVS
     - 24 of 24, 0 violations, pass
     - 24 of 24, 0 violations, pass
   * - worst register clock pin slew, typical corner
     - 72.7 ps
     - 75.6 ps

Top
---

::

    PASS  mutants      2 of 2 items passed, 7799 s
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 174.04, recorded as 59.506 (within 1.19)
    SIGNOFF FAIL tonopah_mrb (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every other check passed at the release bars: lock, design, size, placement,
structure, antenna, grid, parasitics, crossings, electrical, corners, slack
(42 of 42), equiv, clocks, constrained, exceptions, sdc, bench, rtl, routing,
DRC (0 violations), coverage, LVS, power, macros, IR, gatesim (24 of 24),
mutants, levels and goals.

The record check failed on one figure. With the partition's whole run beside
it, sign-off counts the four partitions into the top's power (174.04 mW for the
block); the figure in runs/signoff.csv had been recorded in a run whose output
folder for the partition was elsewhere, so that it counted the top's own cells
alone (59.51 mW). The layout and every other figure agreed. The figure was
recorded again in this run's own tree, with the partition's report in place
(commit 48ac21c)::

    signoff run signoff/tonopah_mrb.toml --only design,size,placement,routing,parasitics,slack,power,bench,exceptions,constrained,record --record
    figures: ... cell_area_um2=8.5561e+05 wire_length_um=3.5731e+06 power_mw=174.04 ... hold_slack_ns=0.0794 ...

and the top's whole run at the release bars was started again in that tree at
commit 48ac21c, on the same build, with ``-j 15``::

    signoff run signoff/tonopah_mrb.toml --release -j 15
    PASS  mutants      2 of 2 items passed, 5458 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tonopah_mrb: 31 passed; not applicable: frozen, rebuilt, faults

The top of release 2.0 is this layout. The run used the clean clone's build of
8c698e9; commit 48ac21c changes only runs/signoff.csv, and no fresh clone of it
was built.

.. list-table::
   :header-rows: 1

   * - figure
     - release-4 (8c698e9)
   * - cell area, placed and routed
     - 855,609 um2
   * - setup and hold
     - 0 ns at the borrowing latch inputs; hold +0.079 ns
   * - power on the workload, typical corner
     - 174.0 mW for the block, of which the top's own cells 59.5 mW and the partitions and SRAMs 117.1 mW
   * - static IR drop, VDD and VSS
     - 0.137%, 0.140% (at most 1.0%)
   * - coverage, lines and branches
     - 98.4%, 97.4%
   * - mutants by the top-level bench, all and control
     - 27 of 30, 18 of 20
   * - gatesim, DRC (main rules), LVS
     - 24 of 24, 0 violations, pass
   * - worst register clock pin slew, typical corner
     - 72.1 ps
   * - port skew, worst at any corner
     - 0.111 ns

Project checks
--------------

Every project check of ``make signoff`` passed: the floorplan check, scan
shift (4 and 20 chains), four-state simulation of both levels, flat timing
(0 checks failed in each mode and corner; clk_core window 0.470 ns slow), the
clock tree check (0 of 12 targets missed), the three equivalence proofs, the
netlist figures and the counter unit. The run ended with::

    signoff steps failed: signoff-tonopah_mrb
    make signoff exit 2 after 11344 s
