Equivalence of the top's final netlist
======================================

The top's final netlist has never been proved equal to the RTL by the team's
equivalence checker. The job ended undecided (exit 2) after 504 s, 1141 s and
about 19 minutes on earlier builds, with the diagnosis "no relation between the
registers was found; name the reset". The placed netlist of the same build is
proved equal, and CI proved only that one.

All runs below are on the layouts of commit b25dc24, whose top was rebuilt at
561ac2d with the same DEF and netlist, and use 4 threads and a budget of
1800 s.

Resets named
------------

The job was run again with the six resets held low at the start
(``reset: {core_rst_n: 0, hresetn: 0, rrst0_n: 0, ..., rrst3_n: 0}``,
``reset_cycles: 4``). It ran out of budget instead::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
    its share at 1222 s; no-proof no relation between the registers was found

The log adds that 312 registers of the RTL stayed unknown. Naming the reset
does not decide this netlist, and the proof against the RTL stays open.

Two proofs in a row
-------------------

The final netlist differs from the placed one only by the clock trees, the
repair after placement, routing and the engineering change (buffers, delay
cells, resized cells and antenna diodes). Every register keeps its name. A
second job therefore proves the final netlist equal to the placed netlist with
the registers paired by name and compared in strict mode, from the first cycle.
The placed netlist is proved equal to the RTL by the first job, so the two
proofs chain.

.. list-table::
   :header-rows: 1

   * - job
     - golden
     - candidate
     - verdict
     - search time
   * - ``make equiv-tonopah_mrb``
     - RTL
     - placed netlist
     - EQUIVALENT (exit 0)
     - as in CI
   * - ``make equiv-step-tonopah_mrb``
     - placed netlist
     - final netlist
     - EQUIVALENT (exit 0), mode strict, register by register
     - 1 s (under a minute in all)
   * - RTL job, resets named
     - RTL
     - final netlist
     - INCONCLUSIVE (exit 2)
     - 1225 s

Both jobs hold ``scan_en`` and ``scan_mode`` at 0, so the scan path is not
compared, and both run with ``control_rule: off``, so glitches on clocks and
resets are not looked for.

A changed gate
--------------

``tests/cases/swap_gate.py`` writes a copy of a netlist with the 101st
``sg13g2_nand2_1`` changed to ``sg13g2_nor2_1``. Every job failed on such a
copy and named the changed cell::

    partition, RTL against the final netlist      NOT-EQUIVALENT (exit 1), 34 s, suspect _24677_
    partition, same with both resets named        NOT-EQUIVALENT (exit 1), 24 s, suspect _24677_
    top, RTL against the placed netlist           NOT-EQUIVALENT (exit 1), 52 s, suspect _19332_
    top, placed against the final netlist         NOT-EQUIVALENT (exit 1), 1 s, suspect _19370_

The first trial netlists had ended such a run undecided (exit 2); these
netlists give the failing point and the suspect cell. With the resets named
the partition's own netlist was also proved equal again (EQUIVALENT, 10 s), as
it is without them.

CI now runs both jobs of the top, and the partition's job on its final
netlist.
