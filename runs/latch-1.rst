Latch array trial on the egress lane rings
==========================================

This trial asked whether storage that is written one word at a time and read
later can be held in latches rather than scan flops, as the area plan proposes
(Tonopah-MRB specification, Area plan). It was made on a branch of commit
ca2f1a7 and is not part of the design in use. One array was changed: the ring
buffer of each egress lane, five words of 67 bits in each of the two lanes.

The array became a register-file wrapper. A write presented in one cycle is
loaded into a write stage of flops at the next rising edge, and the word's own
clock gate (test enable from ``scan_en``) opens that word's latches for the
high phase that follows. The latches are the kit's ``sg13g2_dlhrq_1``, cleared
by the unit's reset so that the array is known after reset. They close half a
cycle before the write stage can change. The write stage loads every cycle, so
it needs no hold multiplexer.

Results
-------

Each step was run on the trial branch with the project's own targets and the
sign-off command.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - passes; 670 latches, 10 word clock gates, 536 fewer flops; synthesized area 1,021,852 against 1,041,176 um2 (-1.9%)
   * - top-level bench and partition bench (``--only design,bench``)
     - both pass, 0 frame errors
   * - equivalence of the flow's netlist to the RTL
     - passes (exit 0), latches compared as latches; the latch file's equality to the old flop array rests on the two benches
   * - layout at the new outline
     - global routing failed (GRT-0116): 436 nets had to leave the strip south of the class queues through the gaps between them, where 249 tracks fit
   * - layout at the outline in use, ``--only slack,electrical,structure``
     - 36 of 36, 19 of 19 and 7 of 7 items pass; setup +0.438 ns slow, hold +0.102 ns fast (+0.076 ns in shift)
   * - four-state simulation
     - passes, 19 control outputs in 3,200 samples
   * - scan shift simulation
     - fails: the chain tracer takes every latch of the kit's latch family for a lockup latch, finds a chain that forks at the write stage into six scan inputs, and reports 1,860 of 4,792 flops on no chain

Each latch bit costs about 40.4 um2 with its share of the write stage and the
word gates, against 63.5 um2 for a scan flop and its hold multiplexer. For the
two lane rings that is 54,746 against 70,237 um2 after the scan swap.

Timing of the latches
---------------------

The write stage's data reaches the latch after it opens, so static timing
borrows time at every latch input: 0.836 ns of 3.651 ns allowed at the slow
corner (0.615 typical, 0.496 fast). The sign-off setup figure then reads 0 ns
at each latch input, at every corner and in both modes, and it no longer shows
the design's worst register path. Hold at the closing edge is +4.40 ns. Hold
from a latch output into the lane's head register is +0.621 ns (+0.220 ns
fast). The reset release to the 670 latches is timed to the closing edge, half
a cycle, and is the tightest new check at +0.670 ns. The word gates have
+3.26 ns of setup and +1.16 ns of hold.

The tree step that moves far register clock pins to a nearer leaf failed on the
word gates (ODB-0370, a pin of a dont_touch instance), and the trial lifted
dont_touch for the move.

Outcome
-------

Latches are not adopted yet. Three things are open: the scan shift check must
tell the write-stage latches from the stitch's lockup latches, the setup
figure must be judged with borrowing at every latch input stated in the
constraints, and the saving needs a floorplan in which no cells sit south of the
class queues, which the fitted keep-outs now give (record keepout-1).
