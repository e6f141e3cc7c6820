Trim of the buffers
===================

The transmit side's lane buffers and descriptor FIFOs and the switch's input
buffers were sized from the loops they serve (the full-flag round trip, the
lookup latency, the scheduler's read latency and the start threshold), with the
arithmetic in a comment beside each. Synthesis at the slow corner, 8 ns:

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells after
   * - rp_egress (transmit side of a partition)
     - 16,575
     - 10,787
   * - top level, partitions as black boxes
     - 31,800
     - 28,410

The transmit unit benches (240 runs over both FIFO models) and the testbench's
workload and contention runs still pass, with throughput 10.0000 on all eight
port directions. The partition is now 26,213 instances at 8 contexts (0.446 mm2,
0.522 mm2 with scan flops). The counters of the top (88 of 48 bits, about 5,200
flops with their pending counts) were not reduced, because the interface fixes
their width.
