Density rules on the final layouts
==================================

The kit's density rules were run once on the final GDS of each level, outside
sign-off, which leaves them out at both levels. The GDS files are those that
run signoff-3 checked (layouts of commit b25dc24). Their SHA-256 sums equal the
inputs recorded in that run::

    fae01c88...abd9  ringlet_port 6_final.gds  (48,830,166 bytes)
    feafef9e...5385  tonopah_mrb 6_final.gds   (127,505,948 bytes, partitions merged in)

Each level ran alone with 4 threads, the partition first, with the kit's
runner and its density deck (KLayout 0.30.8, rule values from the kit's
technology JSON)::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/6_final.gds --topcell=LEVEL \
        --density_only --density_thr=4 --mp=1 --run_dir=build/density/LEVEL

A run that had not ended after 40 minutes was stopped by its process group.

Results
-------

Both levels fail. The partition's run ended in 224 s with exit 1. The top's
run was stopped at 2,400 s while it wrote the Metal2 window markers (rule
M2Fil.h), so it printed no density report::

    ringlet_port  Violated rules are : {'AFil.g', 'M4.j', 'M3.j', 'M5.j', 'TM1.c', 'TM2.c', 'M2.j', 'M1.j'}
    ringlet_port  Total DRC Run time: 224.02 seconds (including execution, analysis, and reporting)
    tonopah_mrb   ERROR: SignalException: SIGTERM in Executable::execute
                  density.drc:347:in `block in output_local_density_violations'

Global density is the layer's merged area over the layout's extent. The
partition's figures are those of the deck's report. The top's figures come
from the markers written before the stop, and for GatPoly and the two
TopMetal layers, whose rules it did not reach, from a separate count of merged
areas (drawn and fill datatypes) with KLayout. That count agrees with the deck
to within 0.01 points on every layer that both give, at both levels. It took
196 s on the partition and 2,021 s on the top, in one thread.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - partition
     - top
   * - AFil.g, Activ global
     - at least 35%
     - 32.25%, fail
     - 32.32%, fail
   * - AFil.g1, Activ global
     - at most 55%
     - pass
     - pass
   * - AFil.g2 and g3, Activ in 800 um windows
     - 25% to 65%
     - no window judged
     - pass
   * - GFil.g, GatPoly global
     - at least 15%
     - 17.90%, pass
     - 17.59% (separate count), pass
   * - M1.j, Metal1 global
     - at least 35%
     - 29.44%, fail
     - 29.74%, fail
   * - M2.j to M5.j, Metal2 to Metal5 global
     - at least 35%
     - 17.65%, 21.97%, 19.31% and 13.87%, fail
     - 16.70%, 21.90%, 18.20% and 15.39%, fail
   * - M1.k to M5.k, metal global
     - at most 60%
     - pass
     - pass
   * - M1Fil.h and k, Metal1 in 800 um windows
     - 25% to 75%
     - no window judged
     - pass
   * - M2Fil.h, Metal2 in 800 um windows
     - at least 25%
     - no window judged
     - fail, 38 windows reported before the stop, 9.1% to 24.7%
   * - M2Fil.k to M5Fil.k, M3Fil.h to M5Fil.h
     - 25% to 75%
     - no window judged
     - not reached
   * - TM1.c and TM2.c, TopMetal1 and TopMetal2 global
     - at least 25%
     - 5.98% and 0%, fail
     - 6.79% and 0% (separate count), not reached
   * - TM1.d and TM2.d
     - at most 70%
     - pass
     - not reached
   * - LBE.i, Slt.i on every metal
     -
     - pass
     - not reached

The deck keeps only the 800 um windows that lie wholly inside the layout, and
the partition is 604.8 um high, so no window rule judged it. The top's lowest
Metal2 windows lie over the die centre (x = 2,400 to 3,600 um, 9.1% to 10.3%),
and the highest near the west end (24.7%).

Cause
-----

The layouts hold no fill shapes. The deck found 0 polygons on the fill
datatype of Activ, GatPoly and every metal, at both levels. The flow places
filler cells in the rows and runs no density fill.

Consequence
-----------

The chip must add fill over the whole block, on Activ and Metal1 to TopMetal1,
and bring TopMetal2 over the block to at least 25% with its grid and fill. The
Tonopah-MRB integration notes, Fill and density, state this for the chip.

Not checked
-----------

The top's window rules from M2Fil.h on, its TopMetal, LBE and slit rules were
not run by the deck. No layout with fill was checked, and the block's timing
was not repeated with fill.
