Runs
====

Each row is one run that decided something. WNS and TNS are for clk_core at the
slow corner, register to register, with ideal clocks after placement and with
the built tree and extracted wires after routing. Hold,
overflow and DRC are not measured before the clock tree and routing, and are
marked as not run. Areas are cell area in mm2 without macros, scan flops
included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (mm2)
     - record
   * - sizing-1
     - 5d75c8d
     - partition
     - synthesis
     - estimate met
     -
     - not run
     - not run
     - not run
     - 0.93 (32 contexts), 0.62 (8)
     - `sizing <sizing.rst>`_
   * - trim-1
     - 0166054
     - both
     - synthesis
     - estimate met
     -
     - not run
     - not run
     - not run
     - 0.52 partition, 0.88 top
     - `trim <trim.rst>`_
   * - place-62
     - 2263f51
     - partition
     - placement
     - +0.54
     - 0.00
     - not run
     - not run
     - not run
     - 0.52
     - `place-62 <place-62.rst>`_
   * - place-62
     - 2263f51
     - top
     - placement
     - +0.547
     - 0.00
     - not run
     - not run
     - not run
     - 0.88
     - `place-62 <place-62.rst>`_
   * - place-7mm2
     - 2263f51
     - both
     - detailed placement, stopped
     - not reached
     -
     - not run
     - not run
     - not run
     - 0.52 partition, 0.88 top
     - `place-7mm2 <place-7mm2.rst>`_
   * - place-62b
     - 0a3c9ca
     - both
     - placement
     - +0.658 partition, +0.612 top
     - 0.00
     - not run
     - not run
     - not run
     - 0.52 partition, 0.88 top
     - `place-62b <place-62b.rst>`_
   * - bench-1
     - 7722c90
     - top (RTL)
     - bench, mutants
     -
     -
     -
     -
     -
     -
     - `bench-1 <bench-1.rst>`_
   * - bench-2
     - c065cf2
     - top (RTL)
     - bench, mutants
     -
     -
     -
     -
     -
     -
     - `bench-2 <bench-2.rst>`_
   * - bench-3
     - 2867182
     - top (RTL)
     - bench
     -
     -
     -
     -
     -
     -
     - `bench-3 <bench-3.rst>`_
   * - mutants-1
     - 733bfaa
     - both (RTL)
     - mutants
     -
     -
     -
     -
     -
     -
     - `mutants-1 <mutants-1.rst>`_
   * - route-1
     - 53f68de
     - both
     - GDS
     - partition +0.586 registers, top -0.980 registers
     - top -7.3
     - partition, top met at the flow's fast corner
     - none left at the top after the fourth floorplan
     - 0 at both levels
     - 0.63 partition, top see record
     - `route-1 <route-1.rst>`_
   * - signoff-1
     - 6f0bb15
     - both
     - whole sign-off
     - partition -0.268 (scan inputs, func), top -1.764 (scan inputs, func)
     -
     - partition met; top AHB outputs -1.388 in shift
     - none
     - kit deck: partition clean; top see record
     - 0.63 partition
     - `signoff-1 <signoff-1.rst>`_
   * - mutants-2
     - 0cca65e, bench changed
     - both (RTL)
     - mutants
     -
     -
     -
     -
     -
     -
     - `mutants-2 <mutants-2.rst>`_
   * - signoff-2
     - b25dc24
     - both
     - GDS, whole sign-off
     - +0.789 partition, +0.275 top
     - 0.00
     - met
     - none
     - 0 at both levels
     - 0.62 partition
     - `signoff-2 <signoff-2.rst>`_
   * - mutants-3
     - aca1c29, bench changed
     - both (RTL)
     - mutants
     -
     -
     -
     -
     -
     -
     - `mutants-3 <mutants-3.rst>`_
   * - equiv-1
     - b25dc24 layouts, 93d2b4d
     - top
     - equivalence of the final netlist
     -
     -
     -
     -
     -
     -
     - `equiv-1 <equiv-1.rst>`_
   * - mutants-4
     - cef8a7c, partition bench added
     - partition (RTL)
     - mutants
     -
     -
     -
     -
     -
     -
     - `mutants-4 <mutants-4.rst>`_
   * - signoff-3
     - 4476696 (layouts as b25dc24)
     - both
     - GDS, whole sign-off
     - +0.789 partition, +0.275 top
     - 0.00
     - met
     - none
     - 0 at both levels
     - 0.62 partition
     - `signoff-3 <signoff-3.rst>`_
   * - area-1
     - 4930e3c
     - both
     - synthesis, every module kept
     - estimate missed by 0.03 ns (partition), 0.02 ns (top)
     -
     - not run
     - not run
     - not run
     - 0.534 partition, 0.917 top
     - `area-1 <area-1.rst>`_
   * - mutants-5
     - 61665d0 with the exact receive-fill check
     - partition
     - RTL, sign-off bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - `mutants-5 <mutants-5.rst>`_
   * - figures-1
     - da33d92 (netlists of 61665d0)
     - both
     - final netlists, stop_restart and workload without delays
     -
     -
     -
     -
     -
     -
     - `figures-1 <figures-1.rst>`_
   * - place-7mm2-2
     - 1a5223d (flow of b54bca7)
     - partition
     - global routing, failed
     - +0.653 after the clock tree
     -
     - not run
     - GRT-0116, 12,813 gcell edges congested
     - not run
     - 0.563 partition at 83%
     - `place-7mm2-2 <place-7mm2-2.rst>`_
   * - density-1
     - 4476696 (GDS of signoff-3)
     - both
     - kit density rules on the final GDS, without fill
     -
     -
     -
     -
     - density fails on every metal layer (no fill); top run stopped at 40 minutes
     -
     - `density-1 <density-1.rst>`_
   * - signoff-4
     - 0d94f05
     - both
     - GDS, whole sign-off
     - +0.722 partition, -0.017 top
     - -0.024 top
     - met
     - none
     - 0 at both levels
     - 0.614 partition
     - `signoff-4 <signoff-4.rst>`_
   * - closure-1
     - 69b0afb to ea2866b
     - both
     - GDS, electrical, slack and clock checks, flat timing
     - met at both levels (ea2866b)
     - 0.00
     - met
     - none
     - 0 at both levels
     -
     - `closure-1 <closure-1.rst>`_
   * - mutants-6
     - c5430b0
     - both
     - RTL, mutants
     -
     -
     -
     -
     -
     -
     - `mutants-6 <mutants-6.rst>`_
   * - release-1
     - ea2866b
     - both
     - GDS, make signoff from a clean checkout
     - +0.468 partition, +0.355 top
     - 0.00
     - +0.080 at both levels
     - none
     - 0 at both levels
     - 0.612 partition, 0.965 top (placed cell area)
     - `release-1 <release-1.rst>`_
   * - mutants-7
     - ae807d9 with the switch-fill check
     - both
     - RTL, sign-off bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - `mutants-7 <mutants-7.rst>`_
   * - closure-2
     - ea2866b to bd9948c
     - both
     - GDS, electrical, slack and clock checks, flat timing
     - +0.613 partition, +0.089 top
     - 0.00
     - +0.092 partition, +0.100 top
     - none
     - 0 at both levels
     -
     - `closure-2 <closure-2.rst>`_
   * - signoff-5
     - d49d440 (layouts of bd9948c)
     - both
     - whole sign-off with the figures recorded
     - +0.613 partition, +0.089 top
     - 0.00
     - +0.092 partition, +0.100 top
     - none
     - 0 at both levels
     - 0.613 partition, 0.962 top (placed cell area)
     - `signoff-5 <signoff-5.rst>`_
   * - density-2
     - b9a8971
     - both
     - the kit's density deck on the final GDS
     -
     -
     -
     -
     - fails the density minimums at both levels
     -
     - `density-2 <density-2.rst>`_
   * - release-2
     - b9a8971
     - both
     - GDS, make signoff from a clean checkout, --release on the partition
     - +0.613 partition, +0.089 top
     - 0.00
     - +0.092 partition, +0.100 top
     - none
     - 0 at both levels
     - 0.613 partition, 0.962 top (placed cell area)
     - `release-2 <release-2.rst>`_
   * - keepout-1
     - ca2f1a7 with the fitted keep-outs
     - both
     - GDS on a scratch checkout; floorplan check passes but the die rows
     -
     -
     - not run
     - 0 after the queues moved to the south edge; the first run failed global routing
     - not run
     - not measured
     - `keepout-1 <keepout-1.rst>`_
   * - latch-1
     - ca2f1a7 with a latch array in the lane rings
     - partition
     - GDS at the outline in use; layout sign-off subset
     - +0.438 (slow, latch inputs excluded)
     - 0.00
     - +0.102 fast
     - failed at the smaller outline; none at the outline in use
     - not run
     - 1.022 synthesized with macros
     - `latch-1 <latch-1.rst>`_
   * - area-2
     - 64e1535 to de87009
     - both
     - synthesis, and the partition's and top's layouts after the clock tree
     - estimate met
     -
     - not run
     - not run
     - not run
     - 0.421 partition, 0.715 top, with scan
     - `area-2 <area-2.rst>`_
   * - outline-2
     - de87009 to 971e1a5
     - top
     - detailed routing of six outlines
     - not judged
     -
     - not run
     - 130% to 164% at the tightest area
     - 0 to 3,505 violations
     - 2.399 flat, with scan
     - `outline-2 <outline-2.rst>`_
   * - signoff-6
     - 971e1a5
     - both
     - whole sign-off with --record
     - top -0.111 (scan_in paths); partition met
     - top -0.352
     - met
     - none
     - 0 at both levels
     - 0.463 partition, 0.783 top, after placement
     - `signoff-6 <signoff-6.rst>`_
   * - closure-3
     - 29fb277
     - top
     - engineering change and sign-off's layout checks of the top
     - met (scan_in paths +0.150 with sign-off's parasitics)
     - 0.00
     - +0.106
     - none
     - 0
     -
     - `closure-3 <closure-3.rst>`_
   * - signoff-7
     - 29fb277 to c0ba882
     - both
     - partition mutants alone; top layout checks and figures; flat timing and clock trees, which miss the clk_core window (0.918 ns) and rclk skew (1.016 ns)
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.106 top at sign-off; flat AHB hold in shift -0.183
     - none
     - 0
     - 0.856 top (placed and routed cell area)
     - `signoff-7 <signoff-7.rst>`_
   * - mutants-8
     - de87009 to e5eaebb
     - both
     - survivors of the latch-file RTL's draws, and partition bench runs for them
     - not judged
     -
     - not run
     - not run
     - not run
     -
     - `mutants-8 <mutants-8.rst>`_
   * - release-3
     - f53230b
     - both, clean checkout
     - make signoff with --release; partition released, top stopped after its crossing check failed
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.066 partition, +0.106 top
     - none
     - 0 at both levels
     - 0.496 partition, 0.856 top (placed and routed cell area)
     - `release-3 <release-3.rst>`_
   * - signoff-8
     - 70ff806
     - both
     - whole runs on the build in use; partition SIGNOFF PASS, top at the release bars with 27 checks passed and the mutant check not ended
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.066 partition
     - none
     - 0 at both levels
     - 0.496 partition
     - `signoff-8 <signoff-8.rst>`_
   * - closure-4
     - aec56b7 to 690a016
     - both
     - clock tree changes, both layouts again; flat timing and clock trees pass (clk_core window 0.470 ns, rclk skew 0.457 ns); figures recorded; layout check subsets of both levels pass
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.082 partition, +0.079 top (sign-off); flat AHB hold in shift +0.060 fast
     - none
     - 0 at both levels (router)
     - 0.497 partition, 0.856 top (placed and routed cell area)
     - `closure-4 <closure-4.rst>`_
   * - density-3
     - 308f6d9 (layouts)
     - both
     - the kit's density deck on the final GDS
     -
     -
     -
     -
     - fails the density minimums at both levels (no fill)
     -
     - `density-3 <density-3.rst>`_
   * - release-4
     - 8c698e9, 48ac21c
     - both, clean checkout
     - make signoff with --release; partition SIGNOFF PASS (29 passed); top 30 passed, record failed on its power figure (recorded without the partitions); every project check passed; top again at 48ac21c on the same build: SIGNOFF PASS (31 passed)
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.082 partition, +0.079 top
     - none
     - 0 at both levels
     - 0.497 partition, 0.856 top (placed and routed cell area)
     - `release-4 <release-4.rst>`_
   * - faults-1
     - fe6fd37 to 4fad159
     - both
     - four RTL faults of release 2.0 mended; partition bench runs shaper_zero_rate and refused_rate fail on release 2.0 and pass; top-level bench and partition bench pass on the fixed RTL
     -
     -
     -
     -
     -
     -
     - `faults-1 <faults-1.rst>`_
   * - release-5
     - 874cced, 4fad159, a05c598
     - both, clean clones
     - partition SIGNOFF PASS at the release bars (29 passed) on the final layout; top on the final layout: every check run passed in several runs, no whole run; whole top run of 4fad159 failed electrical (two test-enable slews, mended in a05c598), levels, and DRC and LVS (memory, partition report); project checks and CI 19 of 19 passed
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.075 partition, +0.104 top
     - none
     - 0 at both levels
     - 0.512 partition, 0.852 top (placed and routed cell area)
     - `release-5 <release-5.rst>`_
   * - faults-2
     - ac9b675 to 1cad33e
     - both
     - AHB write cut by hresetn mended in the register decode; AHB reset bench run hresetn_cut fails 30 of 56 on release 2.1 and passes; partition bench run mac_reset_window passes and fails on three broken copies; top layout runs that led to the diode offset and four engineering-change additions
     -
     -
     -
     -
     -
     -
     - `faults-2 <faults-2.rst>`_
   * - release-6
     - 78c055a (working tree)
     - both
     - partition SIGNOFF PASS at the release bars (29 passed), top SIGNOFF PASS at the release bars (31 passed), each in one whole run on its final layout; every project check of make signoff passed; no clean clone of the final commit went through make signoff
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.075 partition, +0.103 top
     - none
     - 0 at both levels
     - 0.512 partition, 0.860 top (placed and routed cell area)
     - `release-6 <release-6.rst>`_
   * - release-7
     - 8cc75be
     - both, clean clone
     - make signoff with --release from a clean clone: partition SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed), each of the 16 steps passed; final DEF files equal to release-6's byte for byte
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.075 partition, +0.103 top
     - none
     - 0 at both levels
     - 0.512 partition, 0.860 top (placed and routed cell area)
     - `release-7 <release-7.rst>`_
   * - mutants-9
     - 16c9583 to b1fbe74
     - both
     - survivors of release 2.2's draws; path bench beside the top-level one catches the top's four and partition survivor 16; partition bench catches 11 and 31; 12 cannot be seen
     - not judged
     -
     - not run
     - not run
     - not run
     -
     - `mutants-9 <mutants-9.rst>`_
   * - release-8
     - b1fbe74
     - both, clean clone
     - make signoff with --release from a clean clone, with the path bench at both levels: partition SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed), each of the 16 steps passed; final DEF files equal to release-6's byte for byte
     - 0.00 (latch inputs borrow)
     - 0.00
     - +0.075 partition, +0.103 top
     - none
     - 0 at both levels
     - 0.512 partition, 0.860 top (placed and routed cell area)
     - `release-8 <release-8.rst>`_
