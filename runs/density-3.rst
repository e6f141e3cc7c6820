Density rules on the release 2.0 layouts
========================================

The kit's density deck was run once on the final GDS of each level of the
layouts of commit 308f6d9, outside sign-off, which leaves density out at both
levels. The GDS files were built in a scratch checkout (at commit 8c698e9 for the
partition's run and a0c20dc for the top's; both have the layout inputs of
308f6d9); their final DEF files are those of the
release run of commit 8c698e9 (runs/release-4), dates aside. Each level ran once
with ``make density-LEVEL`` (KLayout 0.30.8, two threads, ``--mp=1``), as in
runs/density-2. The partition ended in 139 s and the top in 2,279 s, while the
release run and a CI run shared the machine. Both ended with exit 1::

    ringlet_port  Violated rules are : {'M2.j', 'TM2.c', 'TM1.c', 'M3.j', 'M4.j', 'M1.j', 'M5.j'}
    tonopah_mrb   Violated rules are : {'M3.j', 'M5.j', 'TM2.c', 'M4.j', 'M2.j', 'M3Fil.h', 'M4Fil.h', 'AFil.g',
                                        'M1.j', 'TM1.c', 'M2Fil.h', 'M5Fil.h'}

Global density is the layer's merged area over the layout's extent, as the
deck reports it. The window rules judge 800 x 800 um windows that lie wholly
inside the layout, so none judges the partition, which is 502.74 um high. The
window counts are the markers in each level's report database.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - partition
     - top
   * - AFil.g, Activ global
     - at least 35%
     - 35.17%, pass
     - 34.68%, fail
   * - GFil.g, GatPoly global
     - at least 15%
     - 17.26%, pass
     - 17.00%, pass
   * - M1.j, Metal1 global
     - at least 35%
     - 34.36%, fail
     - 33.82%, fail
   * - M2.j to M5.j, Metal2 to Metal5 global
     - at least 35%
     - 22.93%, 30.00%, 26.35% and 20.39%, fail
     - 21.15%, 28.34%, 24.11% and 20.49%, fail
   * - TM1.c and TM2.c, TopMetal1 and TopMetal2 global
     - at least 25%
     - 5.94% and 0%, fail
     - 6.84% and 0%, fail
   * - maxima of Activ, metals and TopMetals, LBE
     - as the kit gives them
     - pass
     - pass
   * - AFil and M1Fil window rules
     - 25% to 65% and 25% to 75%
     - no window judged
     - pass
   * - M2Fil.h to M5Fil.h, Metal2 to Metal5 in 800 um windows
     - at least 25%
     - no window judged
     - fail in 30, 2, 21 and 34 windows
   * - M2Fil.k to M5Fil.k, window maxima
     - at most 75%
     - no window judged
     - pass

As at release 1.1, the layouts hold no fill shapes and every minimum that the
cells and wires alone do not reach fails; no maximum fails. The partition's
Activ now passes (35.17%). The chip must add fill over the whole block, on Activ
and Metal1 to TopMetal1, and bring TopMetal2 over the block to at least 25%
(Tonopah-MRB integration notes, Fill and density). No layout with fill was
checked, and the block's timing was not repeated with fill.
