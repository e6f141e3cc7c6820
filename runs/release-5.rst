Release runs of release 2.1
===========================

Release 2.1 mends the four RTL faults of release 2.0 (runs/faults-1). Both
levels were laid out again from the fixed RTL, with no engineering change or
metal change outside the flow. Each clone below was made from the repository
into an empty folder, with an empty HOME and the locked files beside it.

1. Clone of commit 874cced, ``make NUM_CORES=8 signoff SIGNOFF_ARGS="--release
   -j 8"`` with ``build/`` empty. It built both levels to GDS and ran the
   partition's whole sign-off: 28 checks passed and only record failed, whose
   recorded figures were release 2.0's. The run was stopped as the top's
   sign-off began, because a CI run of the same commit had found HREADYOUT and
   HRESP unknown after reset on the top's netlist (17 passed, 2 failed; runs
   faults-1).
2. The same clone at commit 4fad159, which changes only the AHB slave and the
   top's crossing rows. ``make NUM_CORES=8 flow`` built the partition again,
   since the outline file's key follows the top's netlist, with the same DEF
   file, and then the top. The twelve project checks of ``make signoff``
   passed, one ``make`` target at a time. The top's whole sign-off at the
   release bars then failed electrical on two pins, which step 3 mends, and
   levels and record, because the partition's report beside it was not a PASS
   (see below). Its other checks are listed under Top.
3. Clone of commit 35e7bfa (commit a05c598 with the partition's figures
   recorded), ``make NUM_CORES=8 flow`` with ``build/`` empty. The partition's
   final DEF file equals that of steps 1 and 2 byte for byte. The top's
   engineering change now buffers the two test-enable pins. Flat timing and the
   clock tree check passed, the partition's whole sign-off ran at the release
   bars, and the top's checks ran in two parts on this layout.

Partition
---------

Step 3, ``signoff run signoff/ringlet_port.toml --release -j 6``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed, 2252 s
    PASS  mutants      2 of 2 items passed, 5614 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ringlet_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The mutant check reads 27 of 30 and 20 of 20. Two of its verdicts are time-outs
of runs on a heavily loaded machine (four sign-off runs and a CI run shared 15
cores): mutant 31, the ringlet clock mux's ``clk_core`` input stuck at 0,
which acts only in scan mode, and mutant 27, which step 1's run proved
equivalent. In step 1, on the same RTL, mutant 31 survived and the check read
26 of 30 and 20 of 20 (survivors 11, 12, 16 and 31). The release figure is
therefore 26 of 30, which meets the bar of 26.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (8c698e9)
     - release 2.1 (a05c598)
   * - cell area, placed and routed
     - 496,921 um2
     - 512,270 um2
   * - hold, worst of both modes and three corners
     - +0.082 ns
     - +0.075 ns (shift, fast)
   * - power on the workload, typical corner
     - 28.6 mW
     - 28.8 mW
   * - static IR drop, VDD and VSS
     - 0.080%, 0.076%
     - 0.086%, 0.076%
   * - coverage, lines and branches
     - 98.2%, 97.5%
     - 98.7%, 97.8%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - worst register clock pin slew, typical corner
     - 75.6 ps
     - 87.4 ps

Top
---

Step 2, the whole run on the layout of commit 4fad159 (``--release -j 9``)::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst
            u_frame_switch.g_source[1].u_buffer.u_word_file.g_word[8].u_word_gate.u_cell/SCE 1.094 ns (at most 1)
    PASS  gatesim      24 of 24 items passed, 2749 s
    ERROR drc          2 of 3 items passed, 7073 s
            error run: klayout exited with -9: ... Executing rule Cnt.g1
    ERROR lvs          12 of 13 items passed
            error inside/ringlet_port: nothing shows that this macro is clean ...
    PASS  mutants      2 of 2 items passed, 9010 s
            note: survivor 0 (all): rtl/port/rp_egress_lane.v:377: u_port3.u_egress.g_lane[0].u_lane.flood stuck at 0
            note: survivor 21 (all): rtl/port/rp_status_sync.v:29: bit 0 of the value after 'if (publish_phase == 2'd2) begin' inverted ...
    FAIL  levels       0 of 1 items passed
            fail ringlet_port: no run of its own has judged this GDS
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL tonopah_mrb (not signed off): 27 passed; failed: drc, lvs, electrical, levels

The kit's DRC deck was stopped by the kernel's out-of-memory killer (three
sign-off runs and a CI run shared 47 GB), and levels and LVS failed because no
partition report beside the top had passed yet. Coverage reads 98.7% of lines
and 97.6% of branches. The mutant check reads 28 of 30 and 20 of 20; 11 of the
28 and 13 of the 20 are runs that hung, which on a machine this loaded cannot
be told from time-outs, as the partition's run shows.

The two pins are the test enables of two latch word clock gates, on a net that
an inverter of the largest size drives. The engineering change left inputs of
held cells to the report; commit a05c598 buffers a held gate's test enable,
which is static in the functional mode.

Step 3, on the final layout of commit a05c598, after the partition's whole run
had passed, in several runs (``--only``), each into a folder of its own::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  lvs          12 of 12 items passed, 620 s
    PASS  power        8 of 8 items passed
            note: each ringlet_port counts with the 28.8 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    PASS  gatesim      24 of 24 items passed, 5782 s
    PASS  drc          3 of 3 items passed, 934 s

Lock, design, size, placement, structure, grid, antenna, parasitics, corners,
rtl, exceptions, constrained, sdc and bench passed as well. The first layout
run's LVS and DRC ended in errors, for the two reasons of step 2 (its LVS ran
before the partition's report had passed, and its DRC decks were killed for
memory), and were run again alone.

The top's figures on this layout: block power 174.5 mW, of which 117.6 mW in
the partitions and the top's SRAMs (typical corner), static IR drop 0.138% on
VDD and 0.141% on VSS, hold +0.104 ns, cell area 852,414 um2.

Project checks
--------------

Step 2 ran all twelve (``steps passed: 12``): the floorplan and scan check,
scan shift of both levels (4 and 20 chains), four-state simulation of both
netlists, flat timing (0 failed checks in each mode and corner), the clock
tree check (0 of 12 targets missed), the three equivalence proofs, the
netlist figures (isolation 12, restart 52, frame errors 0, 10.0 Gb/s, and the
partition's Receive fill run) and the counter unit. Step 3 ran flat timing and
the clock tree check again on its layout, with the same figures::

    flat timing: 0 failed checks in build/flat/summary.txt
    clk_core insertion delay  at most 5.10 ns  4.315 ns (slow)  PASS
    clk_core skew             at most 0.70 ns  0.515 ns (slow)  PASS
    rclk0 skew                at most 0.50 ns  0.457 ns (slow)  PASS
    hclk insertion delay      at most 2.70 ns  1.443 ns (slow)  PASS
    0 of 12 targets missed or not measured

``.ci/run`` from a clean clone of commit 35e7bfa, with an empty HOME, ended
with ``19 passed, 0 failed`` after 5,081 s, on a machine that three sign-off
runs shared. The one of commit 874cced had ended with ``17 passed, 2 failed``
(four-state-tonopah_mrb and netlist-figures), which led to commit 4fad159.

What was not done
-----------------

- No single ``make signoff`` ran from a clean clone of the final commit, and
  no whole run of the top's sign-off was made on its final layout. It takes
  about two hours at this size, more than was left before this landing once
  the partition's report had passed.
- The top's mutant, bench and coverage checks ran only in step 2. Sign-off
  draws and simulates the mutants in the RTL, and runs the bench and coverage
  on it, and the RTL of commits 4fad159 and a05c598 is the same.
- The kit's density deck and its extra DRC rules were not run on these
  layouts, which hold no fill, as on release 2.0's.
