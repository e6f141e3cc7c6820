Fourth whole sign-off runs, at the 62% standard-cell outline
============================================================

The layouts were rebuilt with utilization read as standard cells over the core
less the macros and their halos, and with the narrowed counters (commits
1a5223d and b54bca7): a 5,730.72 x 1,432.62 um die (8.21 mm2), partitions of
2,825.76 x 555.66 um, a 283.5 um spine. Each level was run whole with
``signoff run signoff/LEVEL.toml --record --out build/signoff/LEVEL``
(signoff 1.6d), the partition first.

First partition run, layout of b54bca7
--------------------------------------

The partition failed two checks, both in its clock trees::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_5_0_0__00830_/X 12 (at most 8),
            clkbuf_5_1_0__00830_/X 10 (at most 8)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 268.51 ps (at most 150), u_egress.u_port_a.memory_data[24]$_DFF_P_/CLK

At the new outline the tree builder hung 12 and 10 copies of one clock
inverter (the FIFO memories' clock) from single buffers, and nothing in the
flow aimed at sign-off's 150 ps clock slew at the typical corner. Commit 0d94f05
moves the loads beyond the fanout limit behind a buffer of the same size after
the tree is built, and gives the tree a 0.2 ns sink slew aim at the slow
corner. A run of ``--only electrical,clocks,slack`` then passed all three.

Partition run, layout of 0d94f05
--------------------------------

::

    SIGNOFF PASS ringlet_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition is signed off. Its mutant check catches 26 of 30 (3 others proved
equivalent) and 18 of 20 control mutants, with the exact receive-fill check of
the partition bench (record mutants-5). Sign-off notes that the design's own
bench alone catches 25 of 30 (83.3%), and that this figure binds at a release,
because the partition bench is an extra bench.

Top run, layout of 0d94f05
--------------------------

The top failed setup by 0.017 ns and slew on two wires, and its die goal is
open. Its levels check now passes, because the partition's run passes::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer16225/A 1.113 ns (at most 1)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.016684 ns (at least 0), u_frame_switch.port_up_sampled[3]$_DFF_PP0_/Q
            to u_frame_switch.g_egress[1].u_arbiter.egr_data[18]$_DFF_PP0_/D; 3 of 21884 endpoints miss
    PASS  levels       1 of 1 items passed
    OPEN  goals        4 of 5 items passed
    SIGNOFF FAIL tonopah_mrb (not signed off): 27 passed; failed: slack, electrical; open: goals

The flat clock check of the same layouts (``make clock-tree``) put the clk_core
sinks in a window 0.879 ns wide (2.617 to 3.495 ns) against 0.7 ns, with the
top's own registers at 3.303 ns on average and the partitions' at 2.815 ns. The
sink slew aim had added levels to the top's tree as well. Commit 69b0afb keeps
the aim in the partition alone, where the slew limit needed it, and gives the
top's engineering change a 0.15 ns setup margin (the 0.05 ns before did not
cover sign-off's 5% derate) and a 0.75 ns slew limit on the slow-corner wires.
The other project checks passed on these layouts: scan shift, four-state,
equivalence (partition final, top placed, top final against placed) and the
stop-restart and workload figures on the final netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (0d94f05)
     - top (0d94f05)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed
   * - setup slack (worst of modes and corners)
     - +0.722 ns
     - -0.017 ns
   * - hold slack
     - +0.083 ns
     - +0.015 ns
   * - power on the workload
     - 44.97 mW
     - 238.9 mW
   * - static IR drop, VDD and VSS
     - 0.161% and 0.078% (at most 2%)
     - 0.215% and 0.220% (at most 1%)
   * - mutants, all draw and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 98.2%, 97.6%
     - 98.2%, 97.2%
   * - DRC (main rules) and LVS
     - pass
     - pass

The figures of both runs were written to ``runs/signoff.csv``.
