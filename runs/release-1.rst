Release 1.0 run
===============

Release 1.0 is commit ea2866b. It was cloned into an empty folder, with
``build/`` empty and an empty HOME, and built and signed off with one command::

    make NUM_CORES=8 signoff

which rebuilds both levels from synthesis to GDS, runs ``signoff run`` whole on
the partition and then on the top, and runs every project check. It took 57
minutes, while a clean-clone run of ``.ci/run`` shared the machine. The command
ended with::

    signoff steps failed: signoff-ringlet_port signoff-tonopah_mrb

so both whole sign-off runs failed and every project check passed. No level
was SIGNOFF PASS, so ``signoff run --release`` was run on neither.

Sign-off verdicts
-----------------

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer6486/A 1.013 ns (at most 1)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 306.17 ps (at most 150), u_egress.u_port_a.memory_data[24]$_DFF_P_/CLK
    FAIL  record       17 of 19 items passed
            fail power_mw: 46.893, recorded as 44.969 (within 0.899)
            fail setup_slack_ns: 0.4676, recorded as 0.72191 (within 0.16)
    SIGNOFF FAIL ringlet_port (not signed off): 26 passed; failed: clocks, electrical, record

    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer16528/A 1.175 ns (at most 1)
    FAIL  levels       0 of 1 items passed
            fail ringlet_port: build/signoff/ringlet_port/report.json says FAIL
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 8.2099e+06 (at most 7e+06) [open: ...]
    FAIL  record       17 of 19 items passed
    SIGNOFF FAIL tonopah_mrb (not signed off): 27 passed; failed: electrical, levels, record; open: goals

The record checks compare with the figures of runs/signoff-4, whose layouts
came before the closure runs (record closure-1); no recorded whole run was made
on the release layouts. The three single-pin limits and the record checks are
now listed in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup and hold slack, worst of modes and corners
     - +0.468 ns, +0.080 ns
     - +0.355 ns, +0.080 ns
   * - power on the workload, typical corner
     - 46.9 mW
     - 249.3 mW
   * - static IR drop, VDD and VSS
     - 0.138% and 0.090% (at most 2%)
     - 0.224% and 0.230% (at most 1%)
   * - mutants, all and control
     - 26 of 30 (25 by the top-level bench alone), 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 98.2%, 97.6%
     - 98.2%, 97.2%
   * - gatesim, DRC (590 main rules), LVS
     - pass
     - pass
   * - die, utilization at the start of placement
     - 2,825.76 x 555.66 um, 65.0%
     - 5,730.72 x 1,432.62 um (8.21 mm2), 63.4%; flat 64.6%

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
     - 19 partition and 22 top outputs known after reset
   * - flat timing, both modes and corners
     - 0 failed checks; worst setup +0.623 ns, worst hold +0.017 ns (AHB inputs, shift, fast)
   * - clock trees, flat
     - 0 of 12 targets missed: clk_core 3.129 ns and 0.508 ns, rclk 1.797 ns and 0.381 ns, hclk 0.845 ns and 0.028 ns
   * - equivalence
     - partition final, top placed, and top final against placed: EQUIVALENT (exit 0)
   * - stop-restart and workload on the final netlists, without delays
     - isolation 12, restart 52, frame errors 0, throughput 10.0000; rx_fill passes on the partition's final netlist
   * - counter unit
     - COUNTER_UNIT PASS

The top's mutant check passed here at 26 of 30. A run of the function checks
at the same commit on a loaded machine gave 25 of 30, because one proof of
equivalence did not finish; commit c5430b0 catches one more mutant (record
mutants-6). The hand-off views were built by the CI run of the same commit
(``make handoff``, passed). The kit's density rules were not run on the
release GDS.
