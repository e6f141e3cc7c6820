Release run of commit f53230b
=============================

Commit f53230b (the layout of c0ba882 with the top's recorded figures) was
cloned into an empty folder, with ``build/`` empty, an empty HOME and the
locked files beside the clone as CI has them, and run with::

    make NUM_CORES=8 signoff SIGNOFF_ARGS="--release -j 8"

which rebuilds both levels from synthesis to GDS, runs each level's whole
sign-off at the release bars, the partition first, and runs every project
check. The final DEF files of both levels were those of the build in use
(equal, dates aside), on which runs/signoff-7 was made.

A first try at commit a28e4a7 gave ``--record`` and ``--release`` together,
and sign-off refused both runs::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The top's figures were therefore recorded in a run of their own (top-record,
runs/signoff-7) and committed, and the release run started again at f53230b.
An earlier clean-clone run of commit 971e1a5 had been stopped during the
partition's mutant check.

Partition
---------

::

    SIGNOFF PASS ringlet_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

This is a run with ``--release``, so every bar of a release was applied and
nothing was open. The partition of release 2.0 is this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (b9a8971)
     - release 2.0 (f53230b)
   * - synthesized cells
     - 26,757
     - 19,490
   * - cell area, placed and routed
     - 612,690 um2
     - 495,988 um2
   * - die
     - 1,570,160 um2
     - 1,310,583 um2 (2,606.88 x 502.74 um)
   * - setup and hold, worst of both modes and three corners
     - +0.613 ns, +0.092 ns
     - 0 ns at the latch inputs, which borrow (bound 2.0 ns); hold +0.066 ns (shift, fast)
   * - power on the workload, typical corner
     - 46.9 mW
     - 28.6 mW
   * - static IR drop, VDD and VSS
     - 0.142%, 0.080%
     - 0.083%, 0.072% (at most 2%)
   * - coverage, lines and branches
     - 98.2%, 97.6%
     - 98.2%, 97.5%
   * - mutants by the top-level bench, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - gatesim, DRC (main rules), LVS
     - pass
     - 24 of 24, 0 violations, pass
   * - worst register clock pin slew, typical corner
     - 53.9 ps
     - 72.7 ps

The mutant survivors are 11, 12, 16 and 30, and 91 in control (runs/mutants-8).

Top
---

The top's whole run failed the crossing check::

    FAIL  crossings    7 of 8 items passed, 140 s
            fail reset/core_rst_n: hresetn to u_fabric_reset.sync_stage1: stage 1 of 2 (u_fabric_reset.sync_stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_1, u_fabric_reset.sync_stage2

Scan stitching had put the fabric reset synchronizer's first stage last before
a change of clock in chain 0, so it also drove the lockup latch. The stitcher
kept such stages off a chain's end only. The top's layout had moved with the
borrow bound's 16 synthesis cells, and the earlier layouts had no first stage
at such a place. Lock, design, size, placement, structure, grid, antenna,
equiv, parasitics, electrical, corners and slack (42 of 42) had passed when the
top's run was stopped, to free the machine for the fix. The top is therefore
not released by this run.

Project checks
--------------

Every project check of ``make signoff`` passed but flat timing and the clock
tree check, which fail as in runs/signoff-7 (clk_core window 0.918 ns, rclk
skew 1.016 ns, AHB input hold in shift mode): the floorplan check, scan shift
(4 and 20 chains), four-state simulation of both levels, the three equivalence
proofs, the netlist figures and the counter unit. The run ended with::

    signoff steps failed: signoff-tonopah_mrb flat-timing clock-tree
