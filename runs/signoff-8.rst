Whole runs on the layouts of commit 70ff806
===========================================

After the release run (runs/release-3) failed the top's crossing check, the
engineering change stage learned to move a synchronizer's first stage off a
scan lockup latch (commit 70ff806). Both levels were rebuilt in the build in
use. The partition's final DEF is the same as in the release run (dates
aside); the top's differs by the moved stage in chain 0, whose three scan nets
were routed again with no violations::

    eco: scan order: u_fabric_reset.sync_stage1$_DFF_PP0_ trades places with u_fabric_reset.sync_stage2$_DFF_PP0_ before scan_lockup_0_1
    eco: scan order routed: overflow 0.0 edges 0 violations 0 setup -0.0 hold 0.09099624633789062 tns 0.0

A first fix, in the scan stitcher itself, changed the top's placement; its
detailed routing ended with 19 violations at the switch, and the build was
stopped and the change taken back.

Before the whole runs, ``--only crossings,structure,equiv`` on the new top
passed (crossings 8 of 8), and so did the project's scan shift check of the
top (20 of 20 chains).

Partition
---------

``signoff run signoff/ringlet_port.toml -j 7``, with the partition bench's new
runs in its extra bench (runs/mutants-8)::

    SIGNOFF PASS ringlet_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    pass all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Its figures equal the release run's (runs/release-3).

Top
---

``signoff run signoff/tonopah_mrb.toml --release -j 8``, started once the
partition's run had passed. A first start beside the partition's run reached
LVS before the partition had passed, and ended in::

    ERROR lvs          12 of 13 items passed, 1322 s
            error inside/ringlet_port: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

so it was stopped and started again. The second run passed, in this order,
lock, design, size, placement, structure, grid, antenna, crossings (8 of 8),
parasitics, electrical, slack (42 of 42), corners, equiv, rtl, clocks,
constrained, exceptions, sdc, bench (20 of 20), routing, macros, coverage,
power, DRC, IR, LVS (12 of 12) and gatesim (24 of 24)::

    PASS  crossings    8 of 8 items passed
    PASS  drc          3 of 3 items passed, 1473 s
    PASS  lvs          12 of 12 items passed, 1821 s
    PASS  gatesim      24 of 24 items passed, 2278 s

Its mutant check had not ended when this record was written, so the run has no
verdict here.
