Placement after the constraint corrections
==========================================

The first placement (record place-62) left three failing paths. Two ran through
the scan lockup latches between the clk_core and rclk trees, which exist only in
shift mode: the flow's SDC now leaves clk_core to rclk paths through scan data
pins untimed, with the reason beside the exception, and sign-off still times
them in shift mode at scan_clk (+18.7 ns). The third was port_up against a
4.0 ns output budget that left the top nothing for the 2.6 mm from the die
centre to the west end; the budget is now 2.0 ns, derived in the SDC. The
fair-rate crossing's toggle and hold paths are bounded at the 4.0 ns that the
plan derives (placed slack 3.25 and 2.97 ns).

.. list-table::
   :header-rows: 1

   * - flow WNS after placement, slow corner
     - before
     - after
   * - partition clk_core
     - -0.921 ns
     - +0.658 ns
   * - partition rclk
     - -0.399 ns
     - +3.473 ns
   * - top clk_core
     - -0.122 ns
     - +0.612 ns

`signoff run --early` passes at both levels on the placed DEFs (SIGNOFF
PARTIAL, lock, sdc, constrained and exceptions passing), and `--only structure`
passes at both levels with the lockup latches listed.
