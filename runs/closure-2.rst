Closure of the single-pin limits
================================

Release 1.0 (commit ea2866b) failed sign-off on three single pins: one data
slew in the partition (``rebuffer6486/A``, 1.013 ns at the slow corner against
1.0 ns), one register clock pin in the partition
(``u_egress.u_port_a.memory_data[24]``, 306 ps at the typical corner against
150 ps) and one data slew at the top (``rebuffer16528/A``, 1.175 ns). These
runs rebuilt both levels from a checkout of ea2866b, which gave the same three
figures to the last digit, and then closed each pin at its cause. The layouts
are those of commit bd9948c.

The clock pin
-------------

The register sits in the four rows below the south queue macros, where the
placer puts about 750 cells. Every other register there hangs on a leaf buffer
in the same rows, but the tree builder clusters sinks without regard to
macros, and it put this one on a leaf above queue A, 258 um away round the
macro. Its leaf wire runs up the 20 um channel between queues A and B. With
placement estimates its slew was under the limit, so the tree stage did not
see it; after routing it was 306 ps.

The tree stage now moves a register clock pin that lies more than 150 um from
its leaf driver to the nearest leaf of the same branch (same root net, depth
and polarity) that has fewer than 8 loads (``CTS_SINK_REACH`` in the
partition's configuration). Of 5,330 register clock pins, 11 lay over 100 um
from their driver and only this one over 150 um. It went to a leaf 30.6 um
away::

    clock sink u_egress.u_port_a.memory_data\[24\]$_DFF_P_/CLK: 251.9 um from clknet_leaf_245__00829_, moved to clknet_leaf_243__00829_ at 30.6 um
    clock sinks moved to a nearer leaf: 1

The move was made at the tree stage and not in the engineering change,
because the register keeps the depth of its old leaf, and the top's flat clock
window and skew still hold (below). The top's tree is left without the move.

Worst register clock pin of each clock at the typical corner, from sign-off's
timing tables (``sta.tsv`` of the runs named):

.. list-table::
   :header-rows: 1

   * - level, clock
     - before (port-base, ea2866b)
     - after (port-eco1 and top-eco2, bd9948c)
   * - partition, clk_core
     - 306.2 ps, ``u_egress.u_port_a.memory_data[24]``
     - 53.9 ps, ``u_egress.sample_ttl[6]``
   * - partition, rclk
     - 27.3 ps, ``u_toggle_reset.sync_stage2``
     - 27.3 ps, ``u_toggle_reset.sync_stage2``
   * - partition, scan_clk (shift)
     - 306.2 ps, ``u_egress.u_port_a.memory_data[24]``
     - 53.9 ps, ``u_egress.sample_ttl[6]``
   * - top, clk_core
     - clocks check passed at release 1.0, worst not kept by clock
     - 77.3 ps, ``u_event_counters.g_frame_ring[3].low_value[0]``
   * - top, hclk
     - as above
     - 41.7 ps, ``u_ahb_slave.phase_in_reset``
   * - top, scan_clk (shift)
     - as above
     - 77.3 ps, ``u_event_counters.g_frame_ring[3].low_value[0]``

The data slews
--------------

Both data slews came from the flow's own repair, which had judged them on its
wire settings. The platform's settings put each via at a tenth of the
resistance that the technology LEF states, and sign-off extracts with the LEF's
values. Extracted with the flow's vias, the clock pin above read 230 ps
against sign-off's 306 ps, and ``rebuffer6486/A`` read 0.920 ns against
1.013 ns.

Both levels now have an engineering change stage between detailed routing and
the final layout (``flow/common/eco_limits.tcl``, settings in
``flow/common.mk`` and each level's ``eco.mk``). It extracts with the LEF's via
resistances, reads the slow corner with 12% more wire capacitance and the
typical corner as extracted, and then finds every pin over the slew,
capacitance or fanout limit at the slow corner and every register clock pin
over the clock slew limit at the typical corner. Its aims lie a tenth inside
sign-off's limits (0.9 ns and 135 ps); with LEF vias its figures came within
0.8% of sign-off's on the two partition pins. Each pin is mended at its driver,
which grows by the ratio of the figure to the aim with a fifth to spare, or,
where it cannot grow, gets a buffer halfway along the wire. The changed cells
are placed and their nets routed, and the round repeats, up to three times. It
names no instance and judges no round by timing. At the top, the timing repair
of the earlier change runs first, as before.

The partition's change found two pins over the aim, both under the limit, and
resized their drivers. The top's found three::

    eco: pins over the aims: 3 pins
    eco:   slew        slow u_frame_switch.g_source[2].u_buffer.input_len[8]$_DFF_PP0_/D    0.982 (aim 0.900)
    eco:   slew        slow rebuffer11437/A                                                 0.960 (aim 0.900)
    eco:   slew        slow u_forwarding_engine.u_remap1.u_macro/A_DIN[34]                  0.601 (aim 0.595)
    eco: sg13g2_buf_8 in front of u_frame_switch.g_source[2].u_buffer.input_len[8]$_DFF_PP0_/D (slew) at 3520.3 584.0
    eco: sg13g2_buf_8 in front of rebuffer11437/A (slew) at 2950.8 648.3
    eco: rebuffer17070 sg13g2_inv_1 -> sg13g2_inv_2 (1.21 times the drive asked)
    eco: pins left over the aims: 0 pins

The first two are inverters of size 16 that drive a single load about 1 mm
away. A first try put the buffer beside the pin, where it met the same slow
edge, and three rounds left one pin at 0.921 ns, so the buffer now goes
halfway. ``rebuffer16528`` of release 1.0 did not come back in this build.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (ea2866b)
     - after (bd9948c)
   * - partition electrical
     - 1 pin at 1.013 ns (1.0)
     - pass
   * - partition clocks
     - 1 pin at 306 ps (150)
     - pass, worst 53.9 ps
   * - partition setup and hold, worst of modes and corners
     - +0.468 ns, +0.080 ns
     - +0.613 ns, +0.092 ns
   * - top electrical
     - 1 pin at 1.175 ns (1.0)
     - pass
   * - top clocks
     - pass
     - pass
   * - top setup and hold, with the partitions' views
     - +0.355 ns, +0.080 ns
     - +0.089 ns, +0.100 ns
   * - flat timing, both modes and corners
     - 0 failed checks
     - 0 failed checks; worst setup +0.456 ns
   * - clk_core insertion and skew, flat
     - 3.129 ns, 0.508 ns
     - 3.282 ns, 0.586 ns (at most 5.1 and 0.7)
   * - rclk insertion and skew, flat, worst port
     - 1.797 ns, 0.381 ns
     - 1.815 ns, 0.392 ns (at most 4.6 and 0.5)
   * - hclk insertion and skew, flat
     - 0.845 ns, 0.028 ns
     - 0.780 ns, 0.012 ns (at most 2.7 and 0.5)

The top's setup slack fell to +0.089 ns. Flat timing (``make flat-timing clock-tree``) met every check and every clock
target on these layouts. The top's worst sign-off path is the recovery check
of an event counter's reset from ``u_counter_reset.sync_stage2``, through a
chain of 13 repair inverters and buffers, which the change does not touch. It
passes, but with little in hand.

Not checked here: the whole sign-off runs, which follow in the release record,
and the mutant checks.
