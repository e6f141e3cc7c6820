Tonopah-MRB integration notes
=============================

Tonopah-MRB is delivered as one hard block, ``tonopah_mrb``, which contains
four placed copies of the hardened partition ``ringlet_port``. It sits between
ring A's MAC on its north edge and ring B's MAC on its south edge, with the AHB,
clock, reset and scan pins at its west end. These notes give what the chip
must provide and what it must keep. The port list and register map are in the
Tonopah-MRB interface, and the block's design is in the Tonopah-MRB
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - edge
     - source and conditions
   * - ``clk_core``
     - 125 MHz
     - west
     - from the chip's reference
   * - ``rclk0`` to ``rclk3``
     - 78.125 MHz +-100 ppm
     - north (0, 1), south (2, 3)
     - from each ringlet's MAC. Each may stop at any time, in the middle of a frame, and return at any phase.
   * - ``hclk``
     - 50 MHz
     - west
     - fabric clock
   * - ``scan_clk``
     - 25 MHz
     - west
     - test clock, used in shift mode only

All clocks are asynchronous to each other. The block's insertion delay is at
most 5.1 ns on clk_core, 4.6 ns on each rclk and 2.7 ns on hclk. The MAC and AHB
port budgets count from the mean clock arrival at the block's registers, so
when you time the chip side of a MAC or AHB path, take the launching or
capturing clock at that arrival.

Resets
------

Each reset is active low and may be asserted asynchronously. The block
synchronizes each one locally, so you need not release it on a clock edge.
What each reset does alone is given in Tonopah-MRB interface, Resets, with its
minimum length. ``rrstN_n`` acts as a stop and restart of port N, and a pulse
shorter than its minimum can leave that port's framing broken. No interface of
the block accepts a transfer while the logic behind it is in reset.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - driver and load assumed
   * - ``macN_*``
     - rclkN
     - 5.1 ns
     - ``sg13g2_buf_2``, 20 fF
   * - ``ahb_*``
     - hclk
     - 10 ns
     - ``sg13g2_buf_2``, 20 fF

``port_up`` is driven from a clk_core register in each partition and changes
only at a stop or a restart. Its output delay is 2.0 ns on clk_core, because
the register sits at the die centre and the path to the west end takes about
2.0 ns of the period. Treat it as a status and synchronize it where another
clock reads it.

MAC-edge pin order
------------------

The order of each partition's MAC pins along its MAC edge, and of the top's
``macN_*``, ``rclkN`` and ``rrstN_n`` pins over it, is written by the
partition's pin placement script in the floorplan stage of the flow
(``flow/ringlet_port/``), and is defined there only. The top's pins for port
N lie directly over the partition's pins. For the partition drawn in R0 the
order reads west to east. Ports 0 and 2 keep it, and ports 1 and 3, which are
mirrored east to west, reverse it. The chip's MAC pins should follow the same
order to keep the wires between the MACs and the block straight.

Hand-off views
--------------

The Makefile builds these views for the partition and for the top from the
routed layout of each level.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the layout, merged with the kit's cells and the SRAM macros
   * - LEF
     - the abstract for placement and routing in the chip, with pins, obstructions and supply pins
   * - Liberty
     - timing views at the slow, typical and fast corners, each written alone
   * - netlist
     - the routed Verilog netlist with scan stitched
   * - SPEF
     - parasitics at each corner
   * - SDC
     - the constraints of the func and shift modes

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

The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, timed on
``scan_clk``. Chains 0 to 3 are the top's and chains 4+4N to 7+4N are port
N's. Each chain passes between clock trees through lockup latches. Only shift is
timed. Keep ``scan_mode`` and ``scan_en`` at 0 in functional operation.

What the chip keeps
-------------------

TopMetal2 belongs to the chip, and the block uses no layer above TopMetal1.
The block's supply pins are its TopMetal1 straps, which run north to south
across the whole block, and you connect them from the chip's TopMetal2 grid
along their length. The block's static IR drop target of 3% per rail is
measured from those straps, so the chip's own drop down to them comes on top.
Route no chip signal over the block below TopMetal2, and keep chip cells out of
the die outline.
