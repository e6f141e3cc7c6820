Clean-clone release run of release 2.2
======================================

Commit 8cc75be (release 2.2 with its records) was cloned into an empty folder,
with ``build/`` empty, an empty HOME and the locked files beside the clone, and
one command was run::

    make NUM_CORES=8 signoff SIGNOFF_ARGS="--release -j 12"

It rebuilt both levels from synthesis to GDS, ran each level's whole sign-off at
the release bars, then each level's further benches and every project check of
``make signoff``. It started at 10:33 UTC and ended after 9,330 s (2 h 36 min) with exit
0 (``signoff steps passed: 16``).

Layout
------

The flow took 22 minutes. The final DEF files and netlists of both levels are
byte for byte those of the working-tree runs of runs/release-6 (SHA-256 of
``6_final.def``: partition 0732eb65..., top 3f64dd76...), so every layout figure
of release 2.2 stands as recorded.

Sign-off
--------

Partition, ``signoff run signoff/ringlet_port.toml --release -j 12``::

    PASS  gatesim      24 of 24 items passed, 1094 s
    PASS  mutants      2 of 2 items passed, 1982 s
            note: survivor 11 (all): rtl/port/rp_port_ctrl.v:48: u_port_ctrl.state[1] stuck at 1 ...
            note: survivor 12 (all): rtl/port/rp_queue_desc.v:132: bit 0 of a constant inverted ...
            note: survivor 16 (all): rtl/port/rp_queue_port.v:34: '!read_request' stuck at 1 ...
            note: survivor 31 (all): rtl/common/clock_mux.v:10: ... stuck at 0 at pin A1 of u_rclk_mux.u_cell
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ringlet_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Top, ``signoff run signoff/tonopah_mrb.toml --release -j 12``::

    PASS  bench        20 of 20 items passed, 824 s
    PASS  lvs          12 of 12 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1272 s
    PASS  gatesim      24 of 24 items passed, 1525 s
    PASS  mutants      2 of 2 items passed, 4995 s
            note: survivor 0 (all): rtl/port/rp_egress_lane.v:377: u_port3.u_egress.g_lane[0].u_lane.flood stuck at 0
            note: survivor 21 (all): rtl/port/rp_status_sync.v:29: bit 0 of the value after 'if (publish_phase == 2'd2) begin' inverted ...
            note: survivor 91 (control): rtl/top/ingress_buffer.v:415: 'read_present || source_ended' inverted ...
            note: survivor 94 (control): rtl/port/rp_queue_port.v:38: u_port1.u_egress.u_port_b.turn stuck at 0
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tonopah_mrb: 31 passed; not applicable: frozen, rebuilt, faults

Every sign-off figure equals that of runs/release-6:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cell area, placed and routed
     - 512,270 um2
     - 860,370 um2
   * - hold, worst of both modes and three corners
     - +0.075 ns
     - +0.103 ns
   * - power on the workload, typical corner
     - 28.8 mW
     - 174.5 mW (block)
   * - static IR drop, worst rail
     - 0.086%
     - 0.141%
   * - coverage, lines and branches
     - 98.7%, 97.8%
     - 98.7%, 97.6%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 28 of 30, 18 of 20
   * - worst register clock pin slew, typical corner
     - 87.4 ps
     - 64.6 ps

Project checks
--------------

Each of the 16 steps passed, in this order, on the final layouts of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff-ringlet_port``, ``signoff-tonopah_mrb``
     - SIGNOFF PASS at the release bars, 29 and 31 passed (above)
   * - ``extra-bench-ringlet_port``, ``extra-bench-tonopah_mrb``
     - coverage check with each level's further benches passes (237 s and 296 s)
   * - ``check-floorplan``
     - FLOORPLAN PASS; utilization 66.9% (partition), 61.3% (top), 65.2% (flat); 396 MAC-edge pins in place
   * - ``scan-shift-*``
     - 4 of 4 partition chains and 20 of 20 top chains shift
   * - ``four-state-*``
     - every control output known after reset, 19 of 19 and 22 of 22
   * - ``flat-timing``
     - 0 of 17 and 0 of 16 checks failed in each mode and corner; clk_core window 3.764 to 4.263 ns (0.499 ns) at the slow corner
   * - ``clock-tree``
     - 0 of 12 targets missed: clk_core 4.263 and 0.499 ns; rclk 1.667 and 0.457 ns; hclk 1.482 and 0.010 ns
   * - ``equiv-ringlet_port``, ``equiv-tonopah_mrb``, ``equiv-step-tonopah_mrb``
     - equivalent (final partition netlist with its RTL, placed top netlist with its RTL, final top netlist with the placed one)
   * - ``netlist-figures``
     - isolation 12, restart 52, frame errors 0, throughput 10.0 on the final netlists
   * - ``counter-unit``
     - passed

The flat timing lines of this run count the 11,608 latch inputs that borrow,
whose slack reads exactly 0, as failing, for example
``PASS  all setup  WNS 0.000 ns  TNS 0.000 ns  11608 failing``; no path has a
negative slack. Commit 9f3a330 counts them apart (runs/release-8).

Not run
-------

- CI (``.ci/run``) on this commit ran when it landed (passed in 2,404 s); it
  runs again on the commits that follow.
- The kit's density deck and its extra DRC rules, as at release 2.1.
