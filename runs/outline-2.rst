Outline within 7.0 mm2
======================

With the latch files the cells with scan took 2.378 to 2.399 mm2 flat, above
the 2.32 mm2 that a 7.0 mm2 die holds at 62%. Each outline below was judged by
global and detailed routing of the top, whose spine is the denser level, and
by the floorplan check. Trials ran at six threads beside each other; the
outline in use was then built at eight, as the flow and CI run it.

.. list-table::
   :header-rows: 1

   * - outline (partition, top)
     - die (mm2)
     - spine (um)
     - threads
     - top, tightest area in global routing
     - top, detailed routing
   * - 62%, 62%, flop arrays (commit 64e1535)
     - 7.698
     - 298.62
     - 8
     - 123%
     - 0 violations
   * - 66%, 63%, tie pins on the stores
     - 6.962
     - 268.38
     - 6
     - 164%
     - 1,039 violations, router stopped
   * - 66.5%, 62%, tie pins on the stores
     - 6.962
     - 275.94
     - 6
     - 137%
     - 1,518 violations, router stopped
   * - 66%, 63%, stores without reset pins
     - 7.001
     - 272.16
     - 6 and 8
     - 143%
     - 3,505 violations, router stopped
   * - 66.5%, 62%, stores without reset pins
     - 6.962
     - 275.94
     - 6
     - 130%
     - 0 violations
   * - 66.5%, 62%, shared tie cells (commit 971e1a5, in use)
     - 6.962
     - 275.94
     - 8
     - 140%
     - 0 violations

Every congested trial failed at the centre of the spine, where the four
partitions' switch pins meet the switch and the switch stores. The run with
the outline in use reached 0 violations after 17 iterations, so the margin is
small, and a change to the top's logic or placement may need the next row of
die height.

Two further faults showed in these trials. The 7.698 mm2 outline left a strip
of 5.3 um between the west partitions and the core edge where no TopMetal1 strap
landed, and the grid's connectivity check failed on its rails; row pieces under
12 um are now cut at the top. At the start of placement the partition measured
69.8% against the 67% ceiling, because the floorplan gave every tied pin its own
tie cell (3,112 in a partition, 2,243 of them on the reset pins of flops without
a reset). Tie cells are now shared among up to eight loads of one module, and
the partition measures 66.8%.

Floorplan check at commit 4e5bd67 on the outline in use: FLOORPLAN PASS, with
the partition at 66.8%, the top at 61.4% and the block at 65.1% at the start of
placement, every bank gate within 35.3 um of its registers, and all 396 MAC
pins in place.
