Clean-clone release run of commit b1fbe74
=========================================

Commits 16c9583 to b1fbe74 follow the release 2.2 records of commit 8cc75be:
the path bench ``tonopah_mrb_paths_tb`` runs as a further bench of the top
(16c9583) and of the partition (b1fbe74), and the flat timing report counts
latch inputs that borrow apart from misses (9f3a330). None changes the RTL, the
constraints or the layout scripts. Commit b1fbe74 was cloned, on a new machine
of the same kind (15 cores, 48 GB), into an empty folder, with ``build/``
empty, an empty HOME and the locked files beside the clone, and one command
was run::

    make NUM_CORES=8 signoff SIGNOFF_ARGS="--release -j 11"

It started at 14:43 UTC and ended after 12,505 s (3 h 28 min) with exit 0
(``signoff steps passed: 16``). For about an hour and a half it shared the
machine with the two mutant checks of runs/mutants-9 (``-j 4`` and ``-j 3``).

Layout
------

The flow took 31 minutes. The final DEF files of both levels are byte for byte
those of runs/release-6 and runs/release-7 (SHA-256 of ``6_final.def``:
partition 0732eb65..., top 3f64dd76...), so every layout figure of release 2.2
stands as recorded.

Sign-off
--------

Partition, ``signoff run signoff/ringlet_port.toml --release -j 11``::

    PASS  gatesim      24 of 24 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 2944 s
            note: survivor 11 (all): rtl/port/rp_port_ctrl.v:48: u_port_ctrl.state[1] stuck at 1 ...
            note: survivor 12 (all): rtl/port/rp_queue_desc.v:132: bit 0 of a constant inverted ...
            note: survivor 16 (all): rtl/port/rp_queue_port.v:34: '!read_request' stuck at 1 ...
            note: survivor 31 (all): rtl/common/clock_mux.v:10: ... stuck at 0 at pin A1 of u_rclk_mux.u_cell
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ringlet_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Top, ``signoff run signoff/tonopah_mrb.toml --release -j 11``::

    PASS  bench        20 of 20 items passed, 1054 s
            note: the runs took 611 s in all; over 40 s makes gatesim and mutants slow
    PASS  lvs          12 of 12 items passed, 1810 s
    PASS  ir           2 of 2 items passed, 1846 s
    PASS  drc          3 of 3 items passed, 1982 s
    PASS  gatesim      24 of 24 items passed, 2113 s
    PASS  mutants      2 of 2 items passed, 6345 s
            note: survivor 0 (all): rtl/port/rp_egress_lane.v:377: u_port3.u_egress.g_lane[0].u_lane.flood stuck at 0
            note: survivor 21 (all): rtl/port/rp_status_sync.v:29: bit 0 of the value after 'if (publish_phase == 2'd2) begin' inverted ...
            note: survivor 91 (control): rtl/top/ingress_buffer.v:415: 'read_present || source_ended' inverted ...
            note: survivor 94 (control): rtl/port/rp_queue_port.v:38: u_port1.u_egress.u_port_b.turn stuck at 0
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tonopah_mrb: 31 passed; not applicable: frozen, rebuilt, faults

A release run counts the locked top-level bench alone, so its survivors are
those of runs/release-7; runs/mutants-9 gives the same draws with the further
benches. Every sign-off figure equals that of runs/release-7:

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
   * - coverage, lines and branches, top-level bench alone
     - 98.7%, 97.8%
     - 98.7%, 97.6%
   * - mutants, all and control, top-level bench alone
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
     - coverage check with each level's further benches passes (352 s and
       384 s): partition 98.9% of lines and 98.0% of branches, top 98.8% and
       97.7%
   * - ``check-floorplan``
     - FLOORPLAN PASS; utilization 66.9% (partition), 61.3% (top), 65.2% (flat); 396 MAC-edge pins in place
   * - ``scan-shift-*``
     - 4 of 4 partition chains and 20 of 20 top chains shift
   * - ``four-state-*``
     - every control output known after reset, 19 of 19 and 22 of 22
   * - ``flat-timing``
     - 0 of 17 and 0 of 16 checks failed in each mode and corner; clk_core window 3.764 to 4.263 ns (0.499 ns) at the slow corner
   * - ``clock-tree``
     - 0 of 12 targets missed: clk_core 4.263 and 0.499 ns; rclk 1.665 to 1.667 and 0.457 ns; hclk 1.482 and 0.010 ns
   * - ``equiv-ringlet_port``, ``equiv-tonopah_mrb``, ``equiv-step-tonopah_mrb``
     - equivalent (final partition netlist with its RTL, placed top netlist with its RTL, final top netlist with the placed one)
   * - ``netlist-figures``
     - isolation 12, restart 52, frame errors 0, throughput 10.0 on the final netlists
   * - ``counter-unit``
     - passed

With commit 9f3a330 the flat timing lines count the latch inputs that borrow,
whose slack reads exactly 0, apart from misses, for example::

    PASS  all setup                          WNS   0.000 ns  TNS     0.000 ns      0 failing  11608 at 0 ns  worst at u_frame_switch.g_source[0].u_buffer.u_word_file.g_word[2].g_bit[23].g_latch.u_latch/D

Not run
-------

- CI (``.ci/run``) was not run on this commit before it landed; it runs when
  the commits land.
- The kit's density deck and its extra DRC rules, as at release 2.1.
