Whole sign-off of commit 971e1a5, recorded
==========================================

Both levels were built at commit 971e1a5 with ``make NUM_CORES=8 flow``. A
clean-clone build of the same commit gave byte-identical final DEF files at both
levels. Each level's whole sign-off then ran with ``--record`` (``signoff run
signoff/LEVEL.toml --record``). The two runs went side by side, beside the
clean-clone release run (runs/release-3) and the project's own checks, so the
machine was heavily loaded. The figures went into runs/signoff.csv.

Partition
---------

SIGNOFF FAIL, 27 checks passed: lock, design, size, placement, structure,
grid, antenna, crossings, equiv, parasitics, electrical, corners, slack, rtl,
macros, constrained, clocks, exceptions, sdc, routing, lvs, drc, coverage,
bench, power, ir and gatesim.

The mutant check ended in an error, not a miss. Its mutant-free run of
``test=meters`` gave no verdict within 20 minutes. The same binary run alone
afterwards passed in 75 s. The load is the likely cause, but this is not
proven. A mutant run of its own was started at the end of this stop. The
draw on the latch-file RTL, run on a lighter machine, caught 26 of 30 and 19
of 20 in control (runs/area-2).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 971e1a5
   * - cell area (um2)
     - 612,690
     - 495,988
   * - die area (um2)
     - 1,570,160
     - 1,310,580
   * - setup slack (ns)
     - +0.613
     - 0 (latch inputs borrow; bound 2.0 ns)
   * - hold slack (ns)
     - +0.092
     - +0.066
   * - power on the workload (mW, typical)
     - 46.9
     - 28.6
   * - synthesized cells
     - 26,757
     - 19,490

Top
---

The top's run fails setup:

    fail setup/func/slow_1p08V_125C: -0.1107 ns (at least 0), scan_in[18] to
    u_port3/scan_in[2]; 6 of 18837 endpoints miss, by 0.3517 ns in all

These are wires from the top's ``scan_in`` pins to the partitions' scan inputs,
timed in the functional mode with the switch pins' budget. The narrower die
lengthened the wire to port 3 to six inverters and about 2.1 ns. LVS ended in
an error on the partition inside the top. It takes a signed-off partition,
and the partition's run had failed on its mutant check. Electrical, clocks,
routing, bench, coverage, power, IR, gatesim (24 of 24), equivalence and
crossings passed. The top's mutant check and the partition's separate mutant
run had not ended when this record was written. Their figures are not known,
and the top's figures were not recorded into runs/signoff.csv.

Project checks on the same layouts
----------------------------------

Each of these passed:

- the floorplan check (FLOORPLAN PASS)
- scan shift of both levels (4 and 20 chains)
- the four-state simulations of both levels
- the stop-restart and workload figures on the final netlists
- the three equivalence proofs
- the counter unit
- ``signoff --early`` at both levels
- ``make handoff``

Not run on these layouts: the flat timing and clock tree checks (``make
flat-timing clock-tree``), the density deck, and the hand-off repeat.
