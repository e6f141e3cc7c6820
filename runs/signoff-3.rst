Third whole sign-off runs
=========================

The layouts of both levels were rebuilt at commit 561ac2d, whose constraints
leave the input drivers out only where timing views are written. The top's
final DEF and netlist came out byte for byte as at b25dc24, so the layout
figures of signoff-2 still stand. The bench is that of commit bfcdd16, with the
check of the MAC transmit start rule (mutants-3) and the partition bench
(mutants-4). Both levels were signed off whole at commit 4476696, the partition
first (signoff 1.6d)::

    signoff run signoff/ringlet_port.toml --record --out build/signoff/ringlet_port
    signoff run signoff/tonopah_mrb.toml --record --out build/signoff/tonopah_mrb

Results
-------

The partition is SIGNOFF OPEN with 27 checks passed and the mutant check open,
one mutant short of its bar. The top is SIGNOFF OPEN with 29 checks passed and
only the levels check open, because that check takes only a passing run of the
partition::

    OPEN  mutants      1 of 2 items passed, 366 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    SIGNOFF OPEN ringlet_port (not signed off): 27 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, goals, faults, record

    PASS  mutants      2 of 2 items passed, 939 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail ringlet_port: build/signoff/ringlet_port/report.json says OPEN
    SIGNOFF OPEN tonopah_mrb (not signed off): 29 passed; open: levels; not applicable: frozen,
    rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack (worst of modes and corners)
     - +0.789 ns
     - +0.275 ns
   * - hold slack
     - +0.095 ns
     - +0.091 ns
   * - power on the workload
     - 42.07 mW
     - 236.24 mW
   * - mutants, all draw
     - 25 of 30 (fail)
     - 27 of 30
   * - mutants, control draw
     - 18 of 20
     - 18 of 20
   * - gatesim
     - 24 of 24
     - 24 of 24

The figures written to ``runs/signoff.csv`` are those of signoff-2, unchanged.
The sign-off notes that the partition bench counts for mutants and coverage
but not at a release, where the design's own bench alone binds: it catches
the same 25 of 30. The kit's extra DRC rules and density were not run at
either level (``[decks] extra_rules = false``).
