First whole sign-off runs
=========================

Both levels were signed off whole on their final layouts of the second routed
build (commit 6f0bb15 for the layouts, signoff 1.6d), the partition first, then
the top, each in modes func and shift at the slow, typical and fast corners:

    signoff run signoff/ringlet_port.toml --record --out build/signoff/ringlet_port
    signoff run signoff/tonopah_mrb.toml --record --out build/signoff/tonopah_mrb

Partition
---------

SIGNOFF OPEN: 25 checks passed, among them bench, gatesim (every run on the
synthesized and the final netlist), coverage, mutants, equivalence, crossings,
routing, antenna, grid, power, static IR drop, DRC (the kit's main rules) and
LVS. Three checks are open, each on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup in func at the slow corner
     - -0.268 ns, 4 of 10,985 endpoints
     - paths from scan_in ports into the first scan inputs of chains under the functional budget of 4.0 ns
   * - electrical, slew
     - 2 pins at 1.04 ns against 1.0 ns
     - two buffers that the routed repair added
   * - constrained, crossings in func
     - two scan steps
     - the steps from the lockup latches into the other tree's scan inputs; the set_max_delay from the latch outputs is not taken as their bound

The partition's figures are in runs/signoff.csv (power 43.6 mW on the
workload, setup slack -0.268 ns, hold slack +0.049 ns).

Top
---

SIGNOFF FAIL: 23 checks passed, among them bench, coverage, mutants (30 of 30,
19 of 20 control), equivalence, rtl, structure, placement, macros, grid,
routing, antenna, power, static IR drop, DRC (the kit's main rules), LVS and
goals. Failed, each now on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup in func
     - -1.764 ns, 21 of 24,594 endpoints
     - the scan inputs into the partitions under their 2.0 ns functional budget
   * - slack, output hold in shift
     - -1.388 ns at ahb_hrdata, 34 of 58 outputs
     - not analysed yet
   * - clocks, port skew in shift
     - 2.70 ns against 1.2 ns
     - AHB port registers on the fabric tree against the core tree's mean
   * - electrical, slew
     - 12 pins up to 1.164 ns
     - switch input buffers of source 3 and repair buffers
   * - constrained, crossings in func
     - scan steps between the fabric and core trees
     - as at the partition
   * - gatesim
     - every run stops at 4 ns
     - the RTL assertion of the fair-rate crossing in the partitions' RTL judges from a random start before any reset has acted
   * - crossings
     - one entry matched nothing
     - the static entry for the partitions' scan outputs, since removed
   * - levels
     - no partition run found for this GDS
     - not found yet; the partition's whole run read the same file

Not done in this landing: an ECO on the routed top, and a second whole run after
the fixes that the pending list names.
