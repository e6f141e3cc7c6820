Release runs of release 2.2
===========================

Release 2.2 mends the AHB write that ``hresetn`` alone cut (runs/faults-2). The
partition's RTL and layout are release 2.1's. The top was laid out again by a
new run of the flow, with the diode offset and the two engineering-change
additions of runs/faults-2. All runs below were made in one working tree whose
layout inputs (RTL, constraints, flow, tools, Makefile, designs and sign-off
configuration) equal those of commit 78c055a, with the locked files beside
it. The tree's ``tools/tools.mk`` differed from that commit in one comment.

No clean clone of the final commit went through ``make signoff`` (see Not run).

Steps
-----

1. ``make NUM_CORES=8 flow``. The partition's final DEF file and abstract equal
   release 2.1's byte for byte; its GDS file was written again. The top's
   route closed in its first call, and the engineering change left no pin over
   its aims.
2. The partition's whole sign-off at the release bars, since its GDS file is
   new: ``signoff run signoff/ringlet_port.toml --release -j 6``.
3. The top's figures recorded in runs of their own (``--record``), the power
   figure after step 2 had passed, since the block's power counts the
   partitions only beside a passing partition report.
4. The top's whole sign-off at the release bars,
   ``signoff run signoff/tonopah_mrb.toml --release -j 12``.
5. The project's checks of ``make signoff``, one target at a time.

Partition
---------

Step 2, ``signoff run signoff/ringlet_port.toml --release -j 6``::

    PASS  lvs          12 of 12 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1193 s
    PASS  coverage     3 of 3 items passed, 1474 s
    PASS  ir           2 of 2 items passed, 1767 s
    PASS  gatesim      24 of 24 items passed, 2484 s
    PASS  mutants      2 of 2 items passed, 3777 s
            note: survivor 11 (all): rtl/port/rp_port_ctrl.v:48: u_port_ctrl.state[1] stuck at 1 ...
            note: survivor 12 (all): rtl/port/rp_queue_desc.v:132: bit 0 of a constant inverted ...
            note: survivor 16 (all): rtl/port/rp_queue_port.v:34: '!read_request' stuck at 1 ...
            note: survivor 31 (all): rtl/common/clock_mux.v:10: ... stuck at 0 at pin A1 of u_rclk_mux.u_cell
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ringlet_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Every figure equals release 2.1's (runs/release-5): cell area 512,270 um2, hold
+0.075 ns, power 28.8 mW, IR drop 0.086% and 0.076%, coverage 98.7% of lines
and 97.8% of branches, mutants 26 of 30 and 20 of 20, with the same four
survivors as release 2.1's first run.

Top
---

Step 4, ``signoff run signoff/tonopah_mrb.toml --release -j 12``::

    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        42 of 42 items passed, 142 s
    PASS  bench        20 of 20 items passed, 541 s
    PASS  clocks       13 of 13 items passed, 543 s
    PASS  power        8 of 8 items passed, 851 s
    PASS  coverage     3 of 3 items passed, 855 s
    PASS  lvs          12 of 12 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1219 s
    PASS  gatesim      24 of 24 items passed, 1440 s
    PASS  mutants      2 of 2 items passed, 4994 s
            note: survivor 0 (all): rtl/port/rp_egress_lane.v:377: u_port3.u_egress.g_lane[0].u_lane.flood stuck at 0
            note: survivor 21 (all): rtl/port/rp_status_sync.v:29: bit 0 of the value after 'if (publish_phase == 2'd2) begin' inverted ...
            note: survivor 91 (control): rtl/top/ingress_buffer.v:415: 'read_present || source_ended' inverted ...
            note: survivor 94 (control): rtl/port/rp_queue_port.v:38: u_port1.u_egress.u_port_b.turn stuck at 0
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tonopah_mrb: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (a05c598)
     - release 2.2 (78c055a)
   * - cell area, placed and routed
     - 852,414 um2
     - 860,370 um2
   * - hold, worst of both modes and three corners
     - +0.104 ns
     - +0.103 ns
   * - power on the workload, block, typical corner
     - 174.5 mW
     - 174.5 mW
   * - static IR drop, VDD and VSS
     - 0.138%, 0.141%
     - 0.138%, 0.141%
   * - coverage, lines and branches
     - 98.7%, 97.6%
     - 98.7%, 97.6%
   * - mutants, all and control
     - 28 of 30, 20 of 20 (many hung runs on a loaded machine)
     - 28 of 30, 18 of 20
   * - worst register clock pin slew, typical corner
     - 63.0 ps
     - 64.6 ps

The control draw now leaves two survivors, 91 and 94, which the locked
top-level bench does not catch; the release bar is 14 of 20. The partition
bench and the AHB reset bench are not counted at a release.

Project checks
--------------

Step 5 ran each check of ``make signoff`` after the partition's whole sign-off,
on the final layouts of both levels. Each passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``extra-bench-ringlet_port``, ``extra-bench-tonopah_mrb``
     - coverage check with the further benches passes at both levels (``mac_reset_window``, ``hresetn_cut`` among them)
   * - ``check-floorplan``
     - passed
   * - ``scan-shift-*``, ``four-state-*``
     - passed at both levels
   * - ``flat-timing``
     - 0 of 17 and 0 of 16 checks failed in each mode and corner; clk_core window 3.764 to 4.263 ns (0.499 ns) at the slow corner
   * - ``clock-tree``
     - 0 of 12 targets missed: clk_core insertion 4.263 ns, skew 0.499 ns; rclk 1.667 and 0.457 ns; hclk 1.482 and 0.010 ns
   * - ``equiv-ringlet_port``, ``equiv-tonopah_mrb``, ``equiv-step-tonopah_mrb``
     - passed
   * - ``netlist-figures``
     - isolation 12, restart 52, frame errors 0, throughput 10.0 on the final netlists
   * - ``counter-unit``
     - passed

Before the last two engineering-change additions, the flat check had failed
twice on this layout: the clk_core window at 0.729 ns (the north partitions'
clock pins alone had a buffer) and hold at ``ahb_hrdata[26]`` at -0.028 ns in
the shift mode at the fast corner (runs/faults-2).

Not run
-------

- ``make signoff`` from a clean clone of the final commit. The layout of the
  top needed six iterations in this session, and the runs above were made
  level by level in the working tree, which took about three and a half hours.
  The partition's DEF from that tree equals release 2.1's byte for byte, as it
  did across the clean clones of runs/release-5.
- CI (``.ci/run``) on the final commit; it runs when the commit lands.
- The kit's density deck and its extra DRC rules, as at release 2.1.
