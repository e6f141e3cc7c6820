Closure of the flat clock window, the ringlet clock skew and the shift-mode AHB hold
====================================================================================

Commits aec56b7 to 690a016. The project's flat timing (``make flat-timing
clock-tree``, both final netlists with each copy's extracted parasitics) failed
three items on the release 2.0 layouts of commit 70ff806 (runs/signoff-7 and
signoff-8): the clk_core latency window (0.918 ns against 0.7 ns), the skew of
each ringlet clock (1.016 ns against 0.5 ns) and the AHB input hold in shift
mode (-0.183 ns slow, -0.072 ns fast). This record gives the causes, the trials
and the fix, and the runs on the new layouts before the release run.

Ringlet clock skew
------------------

The partition's sinks of ``rclk`` were read at the slow corner with the
partition's final netlist and extraction (OpenSTA, mean of early and late
arrival). They fell in two groups: the ungated registers at 1.54 to 1.66 ns and
the latch files and other registers behind clock gates at 1.90 to 2.45 ns; the
receive FIFO's SRAM clock pin came first (1.32 ns). The clock mux stops the
tree builder, so the flow builds the mux output's tree and the gates' trees in
one call (``pre_cts.tcl``). That call hung every gate at a leaf of the mux
tree, as if it were a register, so the registers behind a gate came the gate's
own delay and its subtree's later. The header CRC gate was the worst: its 16
registers are spread over the partition, its subtree has six levels and about
0.75 ns of latency, and they came 0.9 ns after the ungated registers.

A first trial built the gates' trees first and the mux tree in a second call,
so that the builder could see the time behind each gate. After the tree (slow
corner, placement estimates) the window stayed about 1.05 ns wide (1.68 to 2.73 ns): the builder now hung
some short gated branches deeper than the rest, and one gate drove four large
inverters at a slew of 1.13 ns. The trial was dropped.

The fix works after the tree (``post_cts.tcl``, ``CTS_GATE_BALANCE = rclk`` in
the partition's settings). It takes the mean arrival of the clock's ungated
registers; for each gate whose registers come more than 0.1 ns after it, it
walks up the gate's branch and moves the gate's clock pin to the net of the same
polarity, driven by a cell of the tree, whose arrival is nearest to the pin's
arrival less that lateness. The mux's own output is excluded: a first run that
allowed it put the CRC gate on the mux output, whose slew then broke the
engineering change stage's aim (0.974 ns at the gate) and stopped the stage when
it could not buffer a held cell's net. A second pass takes gates that a move
left late. On the partition all 22 gates moved in the first pass; four stayed
0.11 to 0.19 ns late with no earlier net on their branch. The fanout split that
follows copies a driver that the moves took over eight loads (two copies).

Partition clock window at the top
---------------------------------

The tree builder hangs each partition's clk_core pin early by the clock tree
path of its timing view. That path's latest value (2.28 ns slow) stands for the
latest register, so most of the partition's registers came early: 3.53 to
3.87 ns against the top's 4.14 to 4.45 ns. The fix delays each partition's
clk_core pin at the top with one delay cell after the tree (``BLOCK_CLOCK_DELAY``
in the top's settings), ahead of the timing repair, which then repairs the
top's paths against the new arrival.

A first trial used ``sg13g2_dlygate4sd3_1`` placed at the tree's driver. Its
pin arrival moved by 0.89 ns on the flow's own measure (mean of the early and
late arrival over its corners, after the tree), the
hold repair after the tree inserted 984 buffers against 672 before, most on the
switch's paths into the partitions, and detailed routing stopped with 1,847
violations at the centre of the spine. The cell in use is
``sg13g2_dlygate4sd1_1``, placed beside the partition's pin: its arrival moved
by 0.61 ns on the same measure, the hold repair inserted 563 buffers, and the
router ended with 0 violations. The top was placed again in both runs, because
the partition's views changed.

Results
-------

Flat timing and clock trees on the layouts of commit 308f6d9 (built in a
scratch checkout with seven threads; the release run's build with eight
threads gave the same final DEF files of both levels, dates aside)::

    clk_core latency window  3.491 to 3.961 ns, 0.470 ns wide (window 0.7 ns, ending by 5.1 ns)   slow
    clk_core latency window  1.534 to 1.728 ns, 0.194 ns wide                                     fast
    clock      level     sinks  earliest  latest       (slow)
    clk_core   top        6866     3.491   3.845
    clk_core   u_port0    3052     3.613   3.961
    rclk0      u_port0     628     1.406   1.863
    hclk       top         110     0.912   0.924
    rclk0 skew    at most 0.50 ns  0.457 ns (slow)  PASS
    clk_core skew at most 0.70 ns  0.470 ns (slow)  PASS
    0 of 12 targets missed or not measured
    ahb_inputs hold (shift)  WNS 0.170 ns slow, 0.060 ns fast
    0 of 17, 0 of 17, 0 of 16 and 0 of 16 checks failed (func slow, func fast, shift slow, shift fast)

.. list-table::
   :header-rows: 1

   * - item
     - target
     - layout of 70ff806 (signoff-7)
     - layout of 308f6d9
   * - clk_core window, slow
     - 0.7 ns
     - 0.918 ns
     - 0.470 ns
   * - rclk skew, slow (each copy)
     - 0.5 ns
     - 1.016 ns
     - 0.457 ns
   * - AHB input hold, shift, slow and fast
     - 0 ns or more
     - -0.183 ns, -0.072 ns
     - +0.170 ns, +0.060 ns
   * - clk_core insertion, slow
     - 5.1 ns
     - 4.445 ns
     - 3.961 ns
   * - hclk insertion, slow
     - 2.7 ns
     - 1.304 ns
     - 0.924 ns

The ringlet clock skew is 0.043 ns inside its target; the latest registers are
``u_tx_fifo.g_prefetch[2]``'s, behind one of the four gates that no move could
bring nearer.

The engineering change stage of the new top ended with 0 routing violations
and no pin over its aims after two rounds; its own slow extraction read
-0.008 ns of setup at the end, which sign-off's slack check does not see
(42 of 42 items pass, below).

Sign-off on the new layouts
---------------------------

Sign-off's figures were recorded on the new layouts (runs/signoff.csv, commit
8c698e9), since the top's power moved by 2.8%::

    signoff run signoff/ringlet_port.toml --only design,size,placement,routing,parasitics,slack,power,bench,exceptions,constrained,record --record
    figures: ... cell_area_um2=4.9692e+05 wire_length_um=2.1124e+06 power_mw=28.633 setup_slack_ns=0 hold_slack_ns=0.081667 ...
    signoff run signoff/tonopah_mrb.toml --only (the same) --record
    PASS  slack        42 of 42 items passed
    figures: ... cell_area_um2=8.5561e+05 wire_length_um=3.5731e+06 power_mw=59.506 setup_slack_ns=0 hold_slack_ns=0.0794 ...

Both runs passed every check they ran (10 each). The cheaper layout checks then
ran on both levels, each in a run of its own::

    signoff run signoff/<level>.toml --only crossings,clocks,electrical,corners,sdc,antenna,structure,macros,grid
    ringlet_port: 9 passed (clocks 13 of 13, crossings 8 of 8, electrical 19 of 19, corners 12 of 12, sdc 21 of 21)
    tonopah_mrb:  9 passed (clocks 13 of 13, crossings 8 of 8, electrical 19 of 19, corners 12 of 12, sdc 25 of 25)

The top's scan stitching put no synchronizer's first stage before a lockup
latch this time (two lockup latches), so the engineering change stage moved
none. The whole runs at the release bars are in the release run (runs/release-4).

Equivalence of the top's later netlist
--------------------------------------

The CI run of commit 4bedc18 failed one step, ``make equiv-step-tonopah_mrb``:
with registers paired by name the job found the data input of
``scan_lockup_0_1`` changed, because the engineering change stage of 70ff806 had
moved a synchronizer's first stage off that latch. The job now leaves the
registers free and compares from the first frame (mode strict). It was
EQUIVALENT (exit 0) on that layout and NOT-EQUIVALENT (exit 1) on a copy of the
final netlist with one ``sg13g2_nand2_1`` made an ``sg13g2_and2_1``.
