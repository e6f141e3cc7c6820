Second whole sign-off runs
==========================

Both levels were built again from a clean build folder at commit b25dc24 (eight
threads) and signed off whole with the bench of commit 3296898, the partition first, then the top, in modes func
and shift at the slow, typical and fast corners (signoff 1.6d):

    signoff run signoff/ringlet_port.toml --record --out build/signoff/ringlet_port
    signoff run signoff/tonopah_mrb.toml --record --out build/signoff/tonopah_mrb

The partition is SIGNOFF OPEN with 27 checks passed and the mutant check open.
The top is SIGNOFF OPEN with 29 checks passed, DRC, LVS, gatesim, slack, clocks
and electrical among them, and only the levels check open, because levels takes
only a passing run of the partition.

Causes and fixes
----------------

Scan inputs had up to 2.5 ns of hold delay cells. The hooks after the clock
tree and after routing read the constraints again so that port budgets count
from the built tree, but the scan ports, timed on two clocks, carry
``-add_delay``. The second read added its delays beside the first read's, which
count from the ideal clock, and hold repair then padded every scan input path.
All port delays now come off before the second read. This removed the setup
misses on the scan inputs at both levels (partition -0.268 ns, top -1.764 ns).

The lockup latch scan steps had no bound that the constrained check took,
because a latch output is not a start point. The bound now runs ``-through`` the
latch outputs.

Sign-off's slow corner reads the extraction rules' capacitance times 1.12, and
read slews up to 16% over the flow's. The flow's constraints now hold nets to
0.85 ns against the 1.0 ns limit.

In shift mode the fabric tree took the test clock about 2.7 ns before the core
tree, which failed port skew and AHB output hold. The hook after the clock tree
now puts delay cells on the test clock input of the fabric clock mux until the
fabric tree's shift arrival meets the core tree's (two cells in this build).

The top's slowest register path (flush_select to flush_pending in the event
counters, long rebuffered wires) read -0.016 ns in sign-off where the flow read
+0.46 ns. A new engineering change stage starts from the router's layout,
extracts with rules whose capacitance is scaled by 1.12, and repairs setup to
0.05 ns there. It read that path at -0.023 ns and sized two cells.

The clock tree builder was held to 50 um clusters and 150 um between buffers,
which made the partition's clk_core tree 36 levels deep. Without both bounds it
is 12 levels deep, and the flat clk_core insertion fell from 5.237 ns to
3.211 ns.

The top's gate-level simulation stopped at 4 ns on an RTL assertion of the
partitions, judged from a random start before any reset. Both RTL assertions
now wait for a reset to act, which changed the mutant draw (runs, mutants-2).

.. list-table::
   :header-rows: 1

   * - item
     - first runs (6f0bb15)
     - second runs (b25dc24)
   * - partition setup, func, slow
     - -0.268 ns
     - +0.789 ns
   * - partition hold
     - +0.049 ns
     - +0.095 ns
   * - partition slew
     - 2 pins at 1.04 ns
     - passes
   * - top setup, func, slow
     - -1.764 ns, 21 endpoints
     - +0.275 ns
   * - top output hold, shift
     - -1.388 ns, 34 outputs
     - passes (hold +0.091 ns over all)
   * - top port skew, shift
     - 2.70 ns against 1.2 ns
     - passes (0.29 ns)
   * - top slew
     - 12 pins up to 1.164 ns
     - passes
   * - constrained crossings, both levels
     - open
     - passes
   * - top gatesim
     - every run stops at 4 ns
     - 24 of 24 items
   * - flat clk_core insertion and skew
     - 5.137 ns, 0.600 ns
     - 3.211 ns, 0.528 ns
   * - power, partition and top
     - 43.6 mW, not recorded
     - 42.1 mW, 236.2 mW
   * - static IR drop, partition and top
     - passes
     - 0.11% and 0.21%

Report lines
------------

Partition::

    OPEN  mutants      1 of 2 items passed, 457 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN ringlet_port (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Top::

    PASS  slack        42 of 42 items passed, 119 s
    PASS  gatesim      24 of 24 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 963 s
    PASS  lvs          12 of 12 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1147 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail ringlet_port: build/signoff/ringlet_port/report.json says OPEN
    SIGNOFF OPEN tonopah_mrb (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The project's own checks on the same build: flat timing passes every check in
both modes at both corners (the shift-mode MAC output hold, -0.230 ns on the
first build of this series, among them); the clock tree check passes every
insertion and skew target and misses the top's own utilization (70.2% against
57 to 67%); the floorplan check is open on its four listed items; scan shift
(4 of 4 and 20 of 20 chains) and four-state simulation pass on both final
netlists; the equivalence check proves the partition's final netlist and the
top's placed netlist equal to the RTL.

Not checked here: the kit's extra DRC rules and density (off at both levels, as
in the first runs), and a proof of the top's final netlist against the RTL with the
team's equivalence check: with a budget of 1800 s it ended INCONCLUSIVE (exit 2)
after about 19 minutes, as in the first runs, with no relation found between
the registers.
