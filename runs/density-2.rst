Density rules on the release layouts
====================================

The kit's density deck was run once on the final GDS of each level of release
1.1, outside sign-off, which leaves density out at both levels. The GDS files
were built in the work tree from the layout inputs of commit b9a8971. Their
DEF files are byte for byte those of run release-2, and their GDS files equal
that run's record by record but for the time stamps of the library and its
cells. Each level ran once with ``make density-LEVEL``, which calls the kit's
runner with its density deck (KLayout 0.30.8)::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=.../6_final.gds \
        --topcell=LEVEL --density_only --density_thr=N --mp=1 --run_dir=build/density/LEVEL

The partition ran with 2 threads and ended in 214 s, and the top with 3 threads
in 2,689 s, while other runs shared the machine. Both ended with exit 1::

    ringlet_port  Violated rules are : {'M4.j', 'M5.j', 'M1.j', 'TM1.c', 'AFil.g', 'M3.j', 'M2.j', 'TM2.c'}
    tonopah_mrb   Violated rules are : {'M5Fil.h', 'M4Fil.h', 'TM1.c', 'TM2.c', 'M3Fil.h', 'M2Fil.h', 'M4.j',
                                        'M5.j', 'M2.j', 'M1.j', 'M3.j', 'AFil.g'}

Global density is the layer's merged area over the layout's extent, as the
deck reports it. The window rules judge 800 x 800 um windows that lie wholly
inside the layout, so none judges the partition, which is 555.66 um high.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - partition
     - top
   * - AFil.g, Activ global
     - at least 35%
     - 34.05%, fail
     - 33.73%, fail
   * - GFil.g, GatPoly global
     - at least 15%
     - 17.12%, pass
     - 16.93%, pass
   * - M1.j, Metal1 global
     - at least 35%
     - 32.54%, fail
     - 32.28%, fail
   * - M2.j to M5.j, Metal2 to Metal5 global
     - at least 35%
     - 20.53%, 26.18%, 22.31% and 17.01%, fail
     - 19.16%, 25.50%, 20.83% and 18.02%, fail
   * - TM1.c and TM2.c, TopMetal1 and TopMetal2 global
     - at least 25%
     - 5.99% and 0%, fail
     - 6.96% and 0%, fail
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
     - fail in 35, 11, 28 and 42 windows
   * - M2Fil.k to M5Fil.k, window maxima
     - at most 75%
     - no window judged
     - pass

The layouts hold no fill shapes. The flow places filler cells in the rows and
runs no density fill, so every minimum that the cells and wires alone do not
reach fails. No maximum fails at either level.

The chip must therefore add fill over the whole block, on Activ and Metal1 to
TopMetal1, and bring TopMetal2 over the block to at least 25% with its grid and
fill. Tonopah-MRB integration notes, Fill and density, says so for the chip.
No layout with fill was checked, and the block's timing was not repeated with
fill.
