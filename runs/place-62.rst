First placement at the 62% outline
==================================

Both levels were placed with the outline derived from synthesized area at the
flat 62% start target (commit 2263f51, METER_CONTEXTS 8). The die is 6,138.72 x
1,534.68 um (9.42 mm2), over the 7.0 mm2 that the chip allots. Each partition is
3,044.64 x 597.24 um and the spine 302.4 um tall.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - utilization after placement
     - 65%
     - 67.3% (own area)
   * - clk_core WNS, register to register
     - +0.54 ns
     - +0.547 ns
   * - clk_core WNS, all paths
     - -0.921 ns
     - -0.122 ns
   * - rclk WNS
     - -0.399 ns
     - +4.07 ns
   * - hclk WNS
     -
     - +2.71 ns

Two partition paths fail, both through the scan lockup latches (clk_core into a
scan data pin, rclk into the latch's D). They exist only in shift mode, which
sign-off times at scan_clk; the flow's SDC leaves scan_en free and so times them
at the functional clocks. The top's failing path is port_up[1] against its 4.0 ns
output budget. The worst register paths are the meter's charge
(u_meter.deduct_context to a bucket level) and the remap SRAM's read data, whose
clock-to-output sets the slack.
