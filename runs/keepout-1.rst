Fitted macro keep-outs and bank clock gate placement
=====================================================

The memories' keep-outs were 10 um on every side, 0.433 mm2 over the 24
macros. They are now fitted to the pins: 10 um on the edge that holds a
macro's pins (``MACRO_PIN_HALO``) and 4 um on the other edges
(``MACRO_PLACE_HALO``, the top's ``MEMORY_HALO``), with neighbours in a row
sharing one margin, and the supply rails stop at 4 um. The runs below used the
netlists of commit ca2f1a7 with ``make NUM_CORES=4`` and ``NUM_CORES=8`` on a
scratch checkout.

First run: global routing of the partition failed (GRT-0116). With the class
queues 4 um apart and 30 um above the south core edge, the rows south of them
held cells whose nets could leave only through the gaps between the queues::

    [WARNING GRT-1285] 313 nets must cross the edge of the area from (0.0, 0.0) to (2383.2, 36.0) um,
    but at these settings the router counts 191 tracks across it ...
    [ERROR GRT-0116] Global routing finished with congestion.

The hot spot, at (1641.6, 115.2) um between queues B and A, is the one where the
7.0 mm2 trial failed (record place-7mm2-2). The queues now stand on the south
core edge, 4 um inside it, so that no cell lies south of them. The floorplan
check in that run also found cells inside the 10 um pin-edge keep-out of the
queues, because the tap script blocked only the west and south margins; it now
blocks a wider margin on any side. A keep-out box is stored with its sides in
order, so a macro with its pins south keeps 10 um on its north edge too.

The same run showed the top's 48 word clock gates of the switch input store up
to 782 um from the registers that they clock, because placement leaves clock
nets out. A step after global placement now moves each bank gate to the middle
of its registers, and detailed placement legalizes it.

Final run: both levels reached GDS, and ``make check-floorplan`` passed every
check but the open die rows.

.. list-table::
   :header-rows: 1

   * - figure
     - 10 um keep-outs (release-2)
     - fitted keep-outs
   * - macro keep-outs, flat
     - 3.176 mm2
     - 3.068 mm2
   * - die
     - 5,730.72 x 1,432.62 um, 8.210 mm2
     - 5,700.48 x 1,425.06 um, 8.124 mm2
   * - partition
     - 2,825.76 x 555.66 um
     - 2,825.76 x 548.10 um
   * - partition utilization at the start of placement
     - 65.0%
     - 64.8%
   * - farthest word clock gate from its registers
     - not measured
     - 29.5 um (limit 60 um)

The MAC pin offsets of the integration notes moved with the die (ports 0 and 2
from 1,299.84 to 1,284.96 um, ports 1 and 3 from 4,429.92 to 4,415.04 um). The
order is unchanged. Sign-off was not run on these layouts, and the die stays
over 7.0 mm2: the keep-outs gave 0.09 mm2 of die, and the rest needs the area
cuts of the area plan.
