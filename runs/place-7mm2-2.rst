Trial layout within 7.0 mm2, standard-cell utilization
======================================================

This is the third attempt at the chip's 7.0 mm2, after the buffer trim (record
trim) and the first trial placement (record place-7mm2). It takes the netlists
of commit 1a5223d, with the narrowed counters, and the outline script with
utilization read as standard cells over the core less the macros and their
halos. It was run with ``make BUILD=<trial folder> NUM_CORES=6
OUTLINE_OPTIONS="--utilization 83" grt-ringlet_port`` on the committed flow of
b54bca7.

At 83% the outline script gives a 5,277.12 x 1,319.22 um die (6.962 mm2) with
partitions of 2,606.88 x 517.86 um and a 245.7 um spine. 82% still needs 7.042
mm2, because the spine cannot fall below the 230 um that its macros take.

.. list-table::
   :header-rows: 1

   * - figure
     - 62% outline (in use)
     - 7.0 mm2 trial
   * - die
     - 5,730.72 x 1,432.62 um, 8.210 mm2
     - 5,277.12 x 1,319.22 um, 6.962 mm2
   * - partition
     - 2,825.76 x 555.66 um
     - 2,606.88 x 517.86 um
   * - partition utilization, outline
     - 61.5%
     - 82.3%
   * - partition utilization after placement
     - 66.1%
     - 90% (flow's figure, cells over core less macros)
   * - partition global routing
     - 0 overflow after the incremental routes
     - failed, GRT-0116

The partition placed with a final overflow of 0.0998 and 6.5% of area added by
timing-driven placement. Global routing then ended with congestion on every
routing layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2           66779         36147           54.13%             0 / 11 / 5129
    Metal3          116968         83361           71.27%            11 /  0 / 3018
    Metal4          190764         73444           38.50%             0 /  4 / 3494
    Metal5          314915        146861           46.64%             5 /  0 / 1172
    Total           689426        339813           49.29%            16 / 15 / 12813
    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 335%
    near (1641.6, 115.2) um. With 7335 tracks over 115% and 5407 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

The tightest area, at (1641.6, 115.2) um, lies in the south band in the gap
between two class queue macros. Timing was met after the clock tree (+0.653 ns
on clk_core at the slow corner), so the trial failed on wires alone. Over 11% of
the partition asks for more tracks than detailed routing can fill, which no
routing setting recovers, so
the top was not placed at this outline. The block stays at the 62% outline of
8.21 mm2, and the die goal stays open with that figure. Closing it needs about
0.75 mm2 less logic (Tonopah-MRB specification, Area plan) or a larger
allotment.
