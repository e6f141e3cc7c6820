Recorded sign-off runs of the closed layouts
=============================================

Once both levels passed their electrical, clock and slack checks (record
closure-2), the whole sign-off of each level was run with ``--record`` on the
layouts of the closure, so that ``runs/signoff.csv`` holds their figures::

    signoff run signoff/ringlet_port.toml -j 4 --record --out build/signoff/ringlet_port
    signoff run signoff/tonopah_mrb.toml -j 6 --record --out build/signoff/tonopah_mrb

The partition's run took 26 minutes and the top's 33, while other runs shared
the machine. Every check that judged the layouts passed at
both levels. The partition's run still carried its record row in
``signoff/pending``, which sign-off read at the start, so it ended::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ringlet_port:record: remove the row
    SIGNOFF FAIL ringlet_port (not signed off): 28 passed; failed: record

and the top's levels check, which takes the partition's verdict, failed on
that::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ringlet_port: build/signoff/ringlet_port/report.json says FAIL
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL tonopah_mrb (not signed off): 28 passed; failed: levels; open: goals

Both rows were removed before the release run, which judges both levels whole
again from a clean checkout (record release-2). The recorded figures changed as
follows.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, before
     - partition, recorded
     - top, before
     - top, recorded
   * - setup slack
     - +0.722 ns
     - +0.613 ns
     - -0.017 ns
     - +0.089 ns
   * - hold slack
     - +0.083 ns
     - +0.092 ns
     - +0.015 ns
     - +0.100 ns
   * - power on the workload
     - 44.97 mW
     - 46.86 mW
     - 238.9 mW
     - 247.6 mW
   * - cell area
     - 614,133 um2
     - 612,690 um2
     - 981,257 um2
     - 962,327 um2
   * - wire length
     - 2.306 m
     - 2.314 m
     - 4.418 m
     - 4.202 m

The figures before are those of runs/signoff-4, whose layouts came before the
closure runs. The other recorded figures, cells, areas of core and die,
exceptions and the bench's figures, did not change.
