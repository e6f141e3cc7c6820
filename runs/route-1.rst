Clock trees and routing of both levels
======================================

The first pass took both levels from placement through the clock tree, global
and detailed routing, fill and GDS. The partition routed at once. The top needed
four floorplan and abstract changes before global routing closed.

Clock trees
-----------

The tree builder stops at a clock mux and takes its input for a sink. In the
partition the 1,038 ringlet-side registers behind the rclk mux therefore got no
tree at all, which showed as -12.6 ns setup and -27.6 ns hold after the first
tree. The trees behind the muxes are now built first, rooted at each mux output
(``flow/common/pre_cts.tcl``), and the flow's own build then balances the rest.
Without a skew bound the builder spent 0.87 ns of skew on timing, so the bound
is 0.25 ns. After the build each mux input goes back on its source net, because
the main build clocked the mux as late as a register and put the ringlet side a
whole subtree behind the core side in shift mode (port skew 1.74 ns against
1.2 ns at sign-off).

.. list-table::
   :header-rows: 1

   * - partition tree, trial on the placed layout
     - latency (ns)
     - skew (ns)
   * - default build, rclk side left without a tree
     - 2.09 to 2.96
     - 0.87
   * - mux trees first, no bound
     - 1.35 to 2.17 (gated side)
     - 0.82
   * - mux trees first, bound 0.25 ns
     - 2.62 to 2.83
     - 0.21

Top routing
-----------

.. list-table::
   :header-rows: 1

   * - top global route
     - worst area
     - share of the die over capacity
     - cause
   * - tables beside the centre
     - 887%
     - 9.2%
     - the remap tables (785 x 191 um) covered the north partitions' core-side pins and left 87 um of spine beneath them
   * - tables outside the pin span
     - 415%
     - 8.0%
     - the spine's west and east logic reached the centre only through the 87 um under the tables
   * - tables at the spine ends
     - 258%
     - 2.7%
     - 1,116 nets cross the die's centre line, where the router counted 1,031 tracks; port bands crowded
   * - lower layers freed at the top (0.3, 0.25, 0.1)
     - 259%
     - 3.7%
     - the port buffers of about 100 MAC pins at 1.44 um spread sideways in the 15 um band
   * - MAC pins at 2.88 um
     - 131%
     - 3.8% at the first pass, routed
     - global routing finished; detailed routing left 332 shorts on TopMetal1 at the partitions' supply pins, which the abstract covered with an obstruction of the whole layer

The abstract now grows the partition's shapes into obstructions instead of
closing every layer that it uses, so its TopMetal1 supply pins stand free and
the top gets TopMetal1 tracks between them. The partition's final GDS is merged
into the top's GDS.

What was not checked in these trials: flat timing across the hierarchy, and the
top's clock latency against the partitions' (see the run table for the runs
that followed).

Second build
------------

With the functional scan steps bounded from the lockup latches and the stage
keys fixed, both levels were built again from the netlists (commit 6f0bb15,
eight threads). Both route with no DRC violation. The flow's final report at the
top reads clk_core +0.212 ns register to register and -1.515 ns over all paths
at the slow corner; hclk and every hold check are met.

Flat timing on this build (``make flat-timing clock-tree``):

.. list-table::
   :header-rows: 1

   * - item
     - first build (53f68de)
     - second build (6f0bb15)
   * - switch setup, func, slow
     - +3.305 ns
     - +2.775 ns
   * - configuration setup, func, slow
     - +2.636 ns
     - +2.698 ns
   * - MAC inputs setup, func, slow
     - +1.461 ns
     - +1.374 ns
   * - all setup, func, slow
     - -3.093 ns (scan steps into SCD)
     - -1.384 ns (scan steps into SCD)
   * - AHB outputs hold, shift, slow
     - met
     - -1.700 ns at ahb_hrdata, 34 ports
   * - clk_core insertion, skew
     - 4.996 ns, 0.610 ns
     - 5.137 ns, 0.600 ns
   * - top utilization after routing
     - 70.2%
     - 70.2%

The second build misses the clk_core insertion target by 37 ps and AHB output
hold in shift mode; neither was repaired before this landing.
