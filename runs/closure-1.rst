Closure of the 62% layouts: clock trees, slews and the flat clock window
=========================================================================

After the fourth sign-off runs (record signoff-4) the layouts were rebuilt four
times, each time from the stage that the change reached, and judged with
``signoff run --only electrical,slack,clocks`` on each level, ``make
flat-timing`` and ``make clock-tree``. The runs moved one another, because the
partition's clock tree sets both the top's abstract and the flat window.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - partition checks
     - top checks
     - flat timing and clock tree
   * - 0d94f05 (signoff-4)
     - partition tree with a 0.2 ns sink slew aim; over-loaded clock drivers split by a buffer behind them
     - SIGNOFF PASS
     - setup -0.017 ns, 3 slews over 1.0 ns (1.113 ns worst)
     - clk_core window 0.879 ns (0.7), rclk skew 0.559 ns (0.5)
   * - 69b0afb
     - top tree without the sink slew aim; top change with 0.15 ns setup margin and a 0.75 ns slew limit
     - not rerun
     - slack met; 2 slews (1.178 ns, and 0.700 ns at remap table 1's data pins against their 0.595 ns)
     - AHB input hold -0.053 ns; rclk skew 0.559 ns
   * - ea2866b (in use)
     - copies of an over-loaded clock driver at the same depth; top repair 20% inside its limits; top change with 0.2 ns hold margin
     - 1 slew of 1.013 ns (1.0), 1 clock pin at 306 ps at the typical corner (150 ps)
     - slack met, 1 slew of 1.175 ns (1.0)
     - all met: 0 of 12 clock targets missed, 0 flat checks failed
   * - trial after ea2866b
     - the same repair margin in the partition too, the driver copies placed at their loads' centre
     - 1 clock driver with 17 loads (8), the parent of the copies
     - 2 slews (1.088 ns, and 0.717 ns at a remap table data pin)
     - clk_core skew 0.839 ns (0.7)

The layouts of ea2866b are the best of these, and the release run builds them.
Its three misses are design-rule limits on single pins:

- In the partition, one data wire's slew is 1.013 ns at the slow corner against
  1.0 ns, and the clock pin of ``u_egress.u_port_a.memory_data[24]`` sees
  306 ps at the typical corner against 150 ps. That register has repeatedly
  been the worst clock pin; the tree builder leaves it on a long leaf wire.
- At the top, one inverter of a timing-repair chain (``rebuffer16528``) is fed
  by a ``sg13g2_inv_1`` through a ``sg13g2_inv_16`` and sees 1.175 ns. The
  engineering change's rounds found its repair no gain and kept the old cells.

The last trial was stopped at that point, since each change to the partition's
tree moved the top's clock balance and a new pin over a limit came up each
time. Fixing these pins needs an engineering change stage on the partition and
a scripted sizing of the named drivers on the routed layouts, which were not
made in this session.
