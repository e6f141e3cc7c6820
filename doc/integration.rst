Tonopah-MRB integration notes
=============================

Tonopah-MRB is delivered as one hard block, ``tonopah_mrb``, of 5,277.12 x
1,319.22 um. It contains four placed copies of the hardened partition
``ringlet_port``, two in a north row and two in a south row, with the spine
between them. Ring A's MAC faces the north edge and ring B's MAC the south edge.
The AHB and scan pins, and every clock and reset pin but the ringlet ones,
are at the west end of the spine. These
notes tell you what the chip must provide for the block and what it must leave
to it. The ports and registers are given in the Tonopah-MRB interface, and the
design in the Tonopah-MRB specification.

These notes describe the release 2.1 layout. Its die is 5,277.12 x 1,319.22 um
(6.962 mm2), within the 7.0 mm2 that the chip allots, and each partition is
2,606.88 x 502.74 um. The pin positions, supply straps, pin counts and scan
chains are taken from this layout. ``scripts/integration_figures.py`` prints
them from the final DEF of each level (``--top-def`` and ``--port-def``, by
default those under ``build/``) and names the checksum of every file that it
reads. The MAC-edge pin order is that of release 1.1, at new offsets.

The clock insertion delays, skews and mean arrivals, the power and the IR drop
of both levels come from the flat timing and sign-off runs of the release 2.1
layouts (run release-5, the layouts of commit a05c598), and the densities from
runs/density-3, on the release 2.0 layouts. The wire delay of ``port_up`` is still that of
release 1.1 (run release-2, commit b9a8971, on its 5,730.72 x 1,432.62 um die).
The README states the block's sign-off status.

Clocks
------

Every clock pin is on the west edge except the ringlet clocks, whose pins lie on
the MAC edges directly over their partitions' clock pins. The positions below
are those of the final layout.

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - entry point
     - source and conditions
   * - ``clk_core``
     - 125 MHz
     - west edge, y = 632.10 um
     - from the chip's reference
   * - ``rclk0``, ``rclk1``
     - 78.125 MHz +-100 ppm
     - north edge, x = 1,346.88 and 3,929.76 um
     - from each ringlet's MAC. Each may stop at any time, also in the middle of a frame, and return at any phase.
   * - ``rclk2``, ``rclk3``
     - 78.125 MHz +-100 ppm
     - south edge, x = 1,346.88 and 3,929.76 um
     - as for ``rclk0`` and ``rclk1``
   * - ``hclk``
     - 50 MHz
     - west edge, y = 633.78 um
     - fabric clock
   * - ``scan_clk``
     - 25 MHz
     - west edge, y = 630.42 um
     - test clock, used in shift mode only

All clocks are asynchronous to each other. ``clk_core`` and ``hclk`` pass a
scan mux at the west end, and each ``rclkN`` passes its partition's scan mux, so
in shift mode every register runs on ``scan_clk``.

The table gives the insertion delay and skew that the block presents, from each
clock pin to every register and SRAM clock pin of both levels. The measured
figures are at the slow corner (1.08 V, 125 C) with the extracted wires of both
levels, taken flat. The last column is the mean arrival at the block's port
registers, from sign-off's clock check of the final layouts at the slow,
typical and fast corners.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, target
     - insertion, measured
     - skew, target
     - skew, measured
     - mean arrival at the port registers
   * - ``clk_core``
     - at most 5.1 ns
     - 4.315 ns
     - at most 0.7 ns
     - 0.515 ns
     - 4.150, 2.600 and 1.719 ns
   * - ``rclk0`` to ``rclk3``
     - at most 4.6 ns
     - 1.667 ns
     - at most 0.5 ns
     - 0.457 ns
     - 1.710, 1.107 and 0.764 ns from the partition's ``rclk`` pin
   * - ``hclk``
     - at most 2.7 ns
     - 1.443 ns
     - at most 0.5 ns
     - 0.006 ns
     - 1.480, 0.901 and 0.563 ns
   * - ``scan_clk``, shift mode
     -
     -
     -
     -
     - 4.172, 2.605 and 1.726 ns

The top's and the partitions' registers share one ``clk_core`` window of
0.515 ns that ends 4.315 ns after the pin; each partition's ``clk_core`` pin
passes one delay cell at the top, so that both levels share it. Each ringlet
clock reaches its partition's registers at most 1.667 ns after its pin, within
0.457 ns.

Within each clock the port registers lie close to their mean arrival.
Sign-off's clock check holds every port register within 0.5 ns of it (0.6 ns on
``hclk``, 1.2 ns in shift mode) at every corner, at both levels.

The MAC, AHB and ``port_up`` budgets count from the mean arrival at the port
registers. When you time the chip side of such a path, take the block's
launching or capturing clock at that arrival. A MAC that clocks its own
registers from ``rclkN`` sees the block's registers about 1.7 ns after the pin at
the slow corner, and must allow for it.

Resets
------

Every reset is active low and may be asserted asynchronously. The block
synchronizes each reset beside the registers that it serves, so you need not
release it on a clock edge. From the pin to the synchronizers each reset is
bounded to 8.0 ns inside the block. Assert every reset at power-up, because the
block's state is unknown until a reset has acted.

.. list-table::
   :header-rows: 1

   * - reset
     - entry point
     - minimum length
     - effect when it is asserted alone
   * - ``core_rst_n``
     - west edge
     - 200 ns
     - every port goes down and the core side returns to its reset state, configuration included. AHB transfers end with ERROR meanwhile.
   * - ``hresetn``
     - west edge
     - 100 ns
     - HREADYOUT goes high and HRESP to OKAY at once, and the rest of the AHB side resets on the second ``hclk`` edge. An access that the register decode has already taken completes, and one that the reset cuts is made whole or not at all.
   * - ``rrstN_n``
     - over its partition, beside ``rclkN``
     - 200 ns
     - port N's MAC outputs clear at once and the rest of its ringlet side on the second ``rclkN`` edge. Port N goes through a stop and a restart. Other ports are untouched.

Each minimum comes from the slowest observer of that reset in another clock
domain (Tonopah-MRB interface, Resets). A shorter ``rrstN_n`` pulse can leave
part of a frame in the receive FIFO and break that port's framing.

Drive ``hresetn`` to the AHB master as well, or release the master no earlier
than the block. The block's AHB state machine relies on the first transfer
coming no sooner than the first ``hclk`` edge after ``hresetn`` rises.
``rrstN_n`` is shared with port N's MAC. It clears the block's MAC outputs at
once, and every other change of those outputs comes on a rising edge of
``rclkN``. No interface of the block accepts a transfer while the logic behind
it is in reset.

``hresetn`` reaches the AHB state machine, and ``rrstN_n`` reaches port N's
header check and MAC transmit, through two-flop synchronizers, so both act from
the second edge of their clock after they fall. This keeps a reset from
changing, between edges, what the registers of another reset sample. Until then
the AHB slave goes on sampling the bus. The register decode also takes
``hresetn`` through a synchronizer of its own and drops every access that the
slave launched after ``hresetn`` fell, so a master may change its outputs at
once when it enters reset. Leave ``hresetn`` high for at least three ``hclk``
cycles before you assert it again. A MAC may likewise clear its outputs at once
on ``rrstN_n``. A word that an ``rclkN`` edge takes while they change belongs to
a frame that the reset cancels, and no ring receives it.

Port timing
-----------

Each budget is the part of the period that the chip may use outside the block,
counted from the mean arrival of the clock at the block's port registers. A
maximum input delay of 5.1 ns on ``rclkN`` leaves the rest of the 12.8 ns
period to the block. The minimum of 0.0 ns means that an input must not change
before the clock reaches the block's registers, and that an output may change
as soon as it has.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``macN_*``
     - func
     - ``rclkN``
     - 5.1 and 0.0 ns
     - 5.1 and 0.0 ns
   * - ``ahb_*``
     - func
     - ``hclk``
     - 10.0 and 0.0 ns
     - 10.0 and 0.0 ns
   * - ``port_up[3:0]``
     - func
     - ``clk_core``
     -
     - 2.0 and 0.0 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - func
     - ``clk_core``
     - 2.0 and 0.0 ns
     - 2.0 and 0.0 ns
   * - ``scan_in``, ``scan_out``, ``macN_*``, ``ahb_*``, ``port_up``
     - shift
     - ``scan_clk``
     - 10.0 and 0.0 ns
     - 10.0 and 0.0 ns

Every input is driven by ``sg13g2_buf_2`` in the block's timing, clocks and
resets included, and every output is loaded with 20 fF. If the chip drives a
pin more weakly or loads it more heavily, time that pin again with the chip's
values.

``port_up`` is driven from a ``clk_core`` register in each partition near the
die centre and changes only at a stop or a restart. The wire to the west end
takes about 2.0 ns of the period, which is why its output delay is small. Treat
it as a status and synchronize it with two flops where another clock reads it,
as the MAC must (Tonopah-MRB interface, Port stop and restart).

MAC-edge pin order
------------------

Each port's 99 MAC pins, with its ``rclkN`` and ``rrstN_n``, stand in one row on
the edge that faces its MAC: ports 0 and 1 on the north edge for ring A, ports 2
and 3 on the south edge for ring B. Every pin is a Metal2 shape on the die edge,
and neighbours are 2.88 um apart. The top's pins lie directly over the
partitions' own MAC pins, so when you route the chip's MAC wires to them in this
order, the wires stay straight. The floorplan check holds the final layout to
the two tables below, pin by pin (``make check-floorplan``).

The first table gives, for each port, the offset of position 0 from the die's
west edge and the step to the next position. Ports 1 and 3 are mirrored copies,
so their order runs from east to west.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - layer
     - offset of position 0 (um)
     - step (um)
   * - 0
     - north
     - Metal2
     - 1182.72
     - 2.88
   * - 1
     - north
     - Metal2
     - 4093.92
     - -2.88
   * - 2
     - south
     - Metal2
     - 1182.72
     - 2.88
   * - 3
     - south
     - Metal2
     - 4093.92
     - -2.88

The second table gives the order. N is the port's number, and a bus takes one
position for each bit, lowest bit first.

.. list-table::
   :header-rows: 1

   * - positions
     - pins
   * - 0 to 31
     - ``macN_rx_data[0]`` to ``macN_rx_data[31]``
   * - 32 to 35
     - ``macN_rx_bvalid[0]`` to ``macN_rx_bvalid[3]``
   * - 36
     - ``macN_rx_eof``
   * - 37
     - ``macN_rx_sof``
   * - 38
     - ``macN_rx_valid``
   * - 39
     - ``macN_rx_ready``
   * - 40
     - ``macN_wrap``
   * - 41 to 56
     - ``macN_fair_rate[0]`` to ``macN_fair_rate[15]``
   * - 57
     - ``rclkN``
   * - 58
     - ``rrstN_n``
   * - 59
     - ``macN_tx_ready``
   * - 60
     - ``macN_tx_valid``
   * - 61
     - ``macN_tx_sof``
   * - 62
     - ``macN_tx_eof``
   * - 63 to 66
     - ``macN_tx_bvalid[0]`` to ``macN_tx_bvalid[3]``
   * - 67 to 98
     - ``macN_tx_data[0]`` to ``macN_tx_data[31]``

The receive pins take the west end of each R0 row, beside the receive FIFO, and
the transmit pins the east end, beside the transmit FIFO. The offsets follow
from the outline in use and move with it.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final layouts
into ``build/handoff``, one folder for each level, and lists their checksums
in a ``SHA256SUMS`` file in each folder. You place the block from the
``tonopah_mrb`` folder. The ``ringlet_port`` folder is needed when you time or
check the block flat, because the top's netlist instantiates ``ringlet_port``
four times.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - what it is
   * - ``tonopah_mrb.gds``
     - top
     - the final layout, with the four partitions merged in
   * - ``ringlet_port.gds``
     - partition
     - the partition's own final layout, the same cell that the top holds
   * - ``LEVEL.lef``
     - both
     - the abstract for placement and routing: outline, pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - both
     - timing views at 1.08 V, 125 C and at 1.32 V, -40 C, each written in a session of its own from the func
       constraints without input drivers
   * - ``LEVEL.v``
     - both
     - the final netlist, with scan stitched
   * - ``LEVEL.def``
     - both
     - the final layout as DEF
   * - ``LEVEL.spef``
     - both
     - the parasitics of the final layout, one extraction for both corners
   * - ``LEVEL_MODE_CORNER.sdc``
     - both
     - the constraints of one mode (func, shift) at one corner (slow, fast), resolved on the final layout
   * - ``constraints/``
     - both
     - the committed constraints of the func and shift modes, with the files that they source

The kit's flow platform gives one set of extraction rules and none by corner,
so the slow and fast corners share one SPEF. It is the extraction that the flow
times the final layout on. Sign-off extracts again at each corner, with wire
RC 12% above and below these, so its figures are not reproduced from this SPEF
alone.

The committed constraints count each port budget from the mean clock arrival
at the registers. They take the procedure that finds it (``at_mean_arrival``)
from the sign-off installation, so they do not run outside it. Each resolved
SDC names the reference register of every port delay, propagates the clocks
and sources nothing, so use it with the final netlist and the SPEF. Its values
are in the kit's Liberty units (ns, pF). The reference register is found on
the hand-off SPEF, so it can differ from the one that sign-off finds on its own
extraction. The timing views leave out path exceptions with ``-through`` or
``-to``, so they can be tighter than the block.

``make handoff-repeat`` builds the views twice, the second time after
deleting them, and compares the two folders with
``scripts/compare_handoff.py``. At ``NUM_CORES=8`` they must match byte for
byte, except for the time stamps that the formats carry (Liberty ``date``,
SPEF ``*DATE``, and the GDS ``BGNLIB`` and ``BGNSTR`` dates). The GDS, DEF and
netlists are copied from the final stage, so this check does not build them
again.

Figures that rest on an SRAM model with only a typical view are estimates.
The block is signed off when both levels pass the sign-off and the
stop-restart figures hold on the routed netlist. The figures of the
stop-restart run (isolation, restart and frame errors) are recorded with the
runs, and the README says whether the block is signed off.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - resets
   * - func
     - 0
     - 0
     - functional
     - functional
   * - shift
     - 1
     - 1
     - every flop on ``scan_clk``
     - held off inside the block

The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, all at the
west end. Each chain passes from one clock tree to another only through a
lockup latch, which adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - flops in each chain
   * - 0 to 3
     - the top's own
     - 1,743 or 1,744
   * - 4+4N to 7+4N
     - port N's
     - 920 or 921

A full load therefore takes 1,744 ``scan_clk`` cycles, 69.8 us at 25 MHz.

To shift, set ``scan_mode`` and ``scan_en`` to 1 and hold them there for the
whole shift, because the block times them as static. Hold ``rclk0`` to
``rclk3`` at 0, since each partition hands its ringlet side to the test clock
and a running ``rclkN`` is not timed in shift mode. Hold the functional inputs
still. Only shift is timed, and a capture cycle, with ``scan_en`` at 0 while
``scan_mode`` is 1, is not timed at the block. Keep ``scan_mode`` and
``scan_en`` at 0 in functional operation.

Power and layers
----------------

TopMetal2 belongs to the chip, and the block uses no layer above TopMetal1.
Route no chip signal over the block below TopMetal2, and keep chip cells out of
the die outline. The abstract obstructs TopMetal1 over the whole block apart
from the supply pins.

The block has one supply pair, ``VDD`` and ``VSS``. On the workload it takes
174.5 mW at the typical corner (1.2 V), about 145 mA. Of this, 117.6 mW is taken
by the four partitions and the top's SRAMs.

The supply pins are TopMetal1 straps, 2.2 um wide and running north to south.
Only the two ``VDD`` edge straps at the east end are narrower, at 1.64 um.
``VDD`` straps stand every 72.96 um with their centres at x = 48.24 + 72.96 k um
(k = 0 to 71). ``VSS`` straps stand midway between them, at x = 84.72 + 72.96 k
um (k = 0 to 71). The partitions carry their own straps, 36 of each net, on the
same tracks, apart from one short ``VSS`` strap at one end of each partition.
These are not pins of the block, and the abstract covers them with its
obstruction. Each track is therefore a pin in the spine and in each port band,
as the table shows.

.. list-table::
   :header-rows: 1

   * - pins
     - net
     - x (um)
     - y (um)
     - shapes
   * - spine straps
     - ``VDD``
     - every ``VDD`` track
     - 521.36 to 797.86
     - 72
   * - spine straps
     - ``VSS``
     - every ``VSS`` track except k = 35 and 71
     - 521.36 to 797.86, and 521.77 to 797.45 for k = 33, 34, 36 and 37
     - 70
   * - north port band
     - ``VDD``, ``VSS``
     - as in the spine
     - 1,300.45 to 1,316.07 (``VDD``), 1,300.04 to 1,315.66 (``VSS``)
     - 72, 70
   * - south port band
     - ``VDD``, ``VSS``
     - as in the spine
     - 3.56 to 18.77 (``VDD``), 3.15 to 19.18 (``VSS``)
     - 72, 70
   * - full-height straps
     - ``VSS``
     - 2,638.32 and 5,264.88 (k = 35 and 71)
     - 3.15 to 1,315.66
     - 2
   * - edge and channel straps
     - ``VDD``
     - 10.58, 2,632.58 and 5,259.14, two each
     - one beside each partition row, within 11.12 to 529.83 (south) and 789.80 to 1,308.51 (north)
     - 6
   * - edge straps
     - ``VSS``
     - 15.14, two
     - one beside each partition row, 10.71 to 529.42 and 789.39 to 1,308.10
     - 2

That is 222 ``VDD`` and 214 ``VSS`` pin shapes.

Static IR drop
~~~~~~~~~~~~~~

The block's share of the 3% static drop per rail is 1.0% at the top and 2.0% in
each partition (Tonopah-MRB specification, Static IR drop). Sign-off's static
IR analysis feeds each supply net at every one of its pin shapes on TopMetal1
and holds each of them, over its whole area, at the ideal supply. No other feed
points are given. The results at the workload's power are listed below.

.. list-table::
   :header-rows: 1

   * - level
     - sources
     - ``VDD``
     - ``VSS``
     - limit
   * - top
     - every ``VDD`` and ``VSS`` pin shape
     - 0.138% (1.65 mV)
     - 0.141% (1.69 mV)
     - 1.0%
   * - partition
     - its own TopMetal1 straps
     - 0.086% (1.03 mV)
     - 0.076% (0.91 mV)
     - 2.0%

On the release 2.1 layout the worst point of the top lies inside ``u_port2``
at (1,325.0, 270.1) um, because each partition's straps join the top's straps only at the partition's
spine-side edge. These figures hold only for a chip grid that reaches every pin
shape and adds no drop of its own. The drop in the chip's grid down to the pins
comes on top of them and must fit within the 3% per rail.

Feeding the straps
~~~~~~~~~~~~~~~~~~

Your TopMetal2 grid must connect to every ``VDD`` and ``VSS`` pin shape through
TopVia2. A grid that comes close to the analysed feed is as follows.

* One ``VDD`` and one ``VSS`` strap along each port band, inside the span that
  both nets' pins share (y = 1,300.45 to 1,315.66 um in the north and 3.56 to
  18.77 um in the south). TopMetal2 needs 2.0 um of width and 2.0 um of space,
  so two straps of about 5 um fit.
* ``VDD`` and ``VSS`` straps across the spine on the block's own pitch of
  72.96 um, ``VSS`` 36.48 um from ``VDD``. This places four pairs within the
  spine's 277 um, so every spine strap is fed at four points for each net.
* TopVia2 at every crossing of a strap with a pin of its own net, that is every
  72.96 um along each strap. One column of cuts (0.9 um, 1.06 um apart, 0.5 um
  enclosure) fits the 2.2 um width of a pin. It does not fit the two 1.64 um
  ``VDD`` edge straps at the east end, since a cut with its enclosure needs
  1.9 um.
* Vias onto the full-height, edge and channel straps from every TopMetal2 strap
  of the same net that crosses them.

Such a feed has not been analysed. Its drop will be above the figures in the
table, because the analysis held each pin ideal over its whole length, and the
chip's own TopMetal2 resistance and via resistance come on top.

Fill and density
----------------

The block's GDS holds filler cells but no fill shapes on Activ, GatPoly or any
metal. The kit's density rules were run once on the release layouts of both
levels (runs, density-3). Both levels fail the kit's minimum global density on
every metal from Metal1 to TopMetal2, the top also on Activ (the partition's
Activ passes at 35.17%), and the top fails the minimum of 25% in 800 x 800 um
windows on Metal2 to Metal5. No maximum is exceeded, and GatPoly passes.

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum
   * - Activ
     - 35%
   * - GatPoly
     - 15%
   * - Metal1 to Metal5
     - 35%
   * - TopMetal1, TopMetal2
     - 25%

The kit also asks for 25% of each metal in every 800 x 800 um window. On the
release layout 30, 2, 21 and 34 windows fall short on Metal2 to Metal5, while
Metal1 and Activ meet their window limits. The top's global densities are
34.7% on Activ, 33.8% on Metal1, 20.5% to 28.3% on Metal2 to Metal5 and 6.8% on
TopMetal1.

You must therefore add fill over the whole block outline, on Activ and on
Metal1 to TopMetal1, and bring TopMetal2 over the block to at least 25% with
your grid and fill. Expect the most to be needed on Metal2 to Metal5. Keep the kit's fill spacing to the block's wires and pins.
The block's timing was extracted without fill, so time the block again with
your fill in place if you fill below TopMetal2.

What is not checked at the block
--------------------------------

The following is not run at the block, or was run only outside sign-off. The
chip's own checks must cover it.

* The kit's extra DRC rules, at either level. Sign-off ran the main rules only,
  as it allows for a design of over 10,000 cells. On the partition the extra
  rules ran for over 50 minutes without ending.
* Density, inside sign-off. The kit's density deck was run once outside it on
  the release layouts, and fails as described under Fill and density. The
  partition, 502.74 um high, holds no whole 800 um window, so no window rule
  can judge it.
* The kit's own antenna deck. Antennas were checked with the technology LEF's
  rules only.
* Simulation with delays. The netlist simulations run without cell or wire
  delays. Timing is covered by sign-off's slack and crossing checks on the
  extracted layout of each level.
* Timing with fill, and the drop in the chip's supply grid.
* Dynamic IR drop and current density. Only the static drop was analysed, with
  the ideal feed given under Power and layers.
* Scan capture. Only shift is timed, and no test patterns or fault coverage
  exist for the block.
* A direct proof of the top's final netlist against the RTL. The final netlist
  is proved equal to the placed netlist, and the placed netlist to the RTL.
  Neither proof compares the scan path or looks for glitches on clocks and
  resets.
* The inside of the kit's SRAM macros. DRC and LVS treat them as black boxes,
  and check only their pins and the spacing and shorts to their metal.
