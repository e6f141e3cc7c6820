Release 1.1 run
===============

Release 1.1 is commit b9a8971. It was cloned into an empty folder, with
``build/`` empty and an empty HOME, and built and signed off with one command::

    make NUM_CORES=8 signoff

which rebuilds both levels from synthesis to GDS, runs ``signoff run`` whole
on the partition and then on the top, and runs every project check. It took 54
minutes and ended with::

    signoff steps passed: 14

Once the partition's whole run had passed, ``signoff run --release`` was
started on it beside the rest of the command. The top's whole run is open on
its die goal, so ``--release``, at which nothing may be open, was not run on
the top.

The clone had no locked limits beside it, so the lock check of these runs had
nothing to compare (N/A). With the locked limits placed beside the clone as CI
has them, ``signoff lock`` passed in the clone (2 of 2 locked files equal), and
the partition's ``--release`` run was made a second time, with the lock check
in it (below).

Sign-off verdicts
-----------------

::

    SIGNOFF PASS ringlet_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN tonopah_mrb (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
        OPEN  goals        4 of 5 items passed, 0 s
                fail die_area_um2: 8.2099e+06 (at most 7e+06) [open: ...]

    signoff run signoff/ringlet_port.toml --release --out build/signoff/ringlet_port-release
    SIGNOFF PASS ringlet_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

With the locked limits beside the clone::

    signoff lock
    LOCK PASS
    signoff run signoff/ringlet_port.toml --release --out build/signoff/ringlet_port-release-lock
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS ringlet_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

At the top, the levels check passed on the partition's run of the same GDS and
RTL, and the record checks of both levels passed against the figures of
runs/signoff-5 (19 of 19 each). The release notes of the partition's run say
that its mutant and coverage figures are those of the top-level bench alone,
and that the kit's extra DRC rules were not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup and hold slack, worst of modes and corners
     - +0.613 ns, +0.092 ns
     - +0.089 ns, +0.100 ns
   * - worst register clock pin slew, typical corner
     - 53.9 ps
     - 77.3 ps
   * - power on the workload, typical corner
     - 46.9 mW
     - 247.6 mW
   * - static IR drop, VDD and VSS
     - 0.142% and 0.080% (at most 2%)
     - 0.224% and 0.229% (at most 1%)
   * - mutants, all and control, top-level bench alone
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 98.2%, 97.6%
     - 98.2%, 97.2%
   * - gatesim, DRC (590 main rules), LVS
     - pass
     - pass
   * - die
     - 2,825.76 x 555.66 um
     - 5,730.72 x 1,432.62 um (8.21 mm2)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (``make check-floorplan``)
     - FLOORPLAN OPEN, 2 listed as pending (die area and partition outline); MAC-edge pin order 396 of 396 in place
   * - scan shift, final netlists
     - 4 of 4 partition chains (1,332 flops each), 20 of 20 top chains
   * - four-state, final netlists
     - 19 partition and 22 top control outputs known after reset
   * - flat timing, both modes and corners
     - 0 failed checks
   * - clock trees, flat
     - 0 of 12 targets missed: clk_core 3.282 ns and 0.586 ns, rclk 1.815 ns and 0.392 ns (worst port), hclk 0.780 ns and 0.012 ns
   * - equivalence
     - partition final, top placed, and top final against placed: EQUIVALENT (exit 0)
   * - stop-restart and workload on the final netlists, without delays
     - isolation 12, restart 52, frame errors 0, throughput 10.0000; rx_fill passes on the partition's final netlist
   * - counter unit
     - passed

The final DEF files of both levels are byte for byte those of the work tree's
build that the closure and density records describe, and the GDS files equal
them record by record but for time stamps. The hand-off views were not built
in this run; CI builds them (``make handoff``).
