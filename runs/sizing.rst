Sizing: METER_CONTEXTS at the first synthesis
=============================================

The partition was synthesized at the slow corner with METER_CONTEXTS at 32, 16
and 8, before any trimming, to set the parameter by the rule of the plan (nearest
128,000 placed cells as far as the flat 62% outline stays within 7.0 mm2).

.. list-table::
   :header-rows: 1

   * - METER_CONTEXTS
     - cells
     - registers
     - area with macros (um2)
   * - 32
     - 57,672
     - 10,100
     - 1,513,574
   * - 16
     - 43,273
     - 8,292
     - 1,308,235
   * - 8
     - 35,551
     - 7,388
     - 1,202,248

Each context costs about 900 cells and 14,600 um2 (two 24-bit buckets with their
refill and charge, and 65 configuration flops). The macros take 2.74 mm2 of the
die. With the top at about 0.9 mm2 of cells, four partitions at 8 contexts and
scan, the flat cell and macro area is 5.7 mm2, so 62% needs a die of 9.4 mm2. No
value from 8 to 36 keeps the 62% outline within 7.0 mm2, and the rule gives the
smallest accepted value, 8. The cell count is not short of 128,000: at 8
contexts the flat total is about 133,000 synthesized instances.

The cause is the logic outside the meters: the lane buffers and descriptor FIFOs
of the transmit side, the switch input buffers and the 88 counters of 48 bits at
the top. The next run trimmed the first three.
