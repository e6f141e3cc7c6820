Checks of the release 2.0 layouts before the release run
=======================================================

These runs were made on the build of the working tree at commits 29fb277 to
c0ba882, on an otherwise lightly loaded machine, before the release run
(runs/release-3). The partition's layout is the same at every one of these
commits, and the same as at commit 971e1a5 (equal DEF files, dates aside). The
top's layout changed twice: with the engineering change stage's setup sizing
(commit 29fb277, runs/closure-3) and with the top's latch borrow bound (commit
2d278d9), which moved synthesis by 16 cells.

Partition mutants (port-mut4)
-----------------------------

The partition's mutant check, which had ended in a time-out on the loaded
machine of runs/signoff-6, was run alone::

    signoff run signoff/ringlet_port.toml --only mutants -j 4 --out build/signoff-bench/port-mut4
    PASS  mutants      2 of 2 items passed, 2934 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

That is 26 of 30 and 19 of 20, at the bars of 85% and 70%. The survivors and
the partition bench runs that now catch four of them are in runs/mutants-8.

Top layout checks (top-eco3, top-eco4)
--------------------------------------

``signoff run signoff/tonopah_mrb.toml --only
placement,macros,grid,routing,antenna,constrained,exceptions,slack,electrical,clocks``

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
   * - top-eco3
     - setup sizing, before the top's borrow bound (29fb277)
     - every check passed; slack failed only on the pending row, which no
       longer had a miss under it
   * - top-eco4
     - with the top's borrow bound (c0ba882)
     - every check passed (slack 42 of 42, electrical 19 of 19, clocks 13 of 13)

On the layout of c0ba882 the engineering change stage left two scan enable
pins of the switch stores' word clock gates at 0.917 and 0.915 ns of slew at
its slow extraction, against its own aim of 0.9 ns. They are on held cells, so
the stage takes no buffer there. Sign-off's electrical check, with its 1.0 ns
limit, passed.

Latch borrow at the top
-----------------------

The top's constraints had no bound on the switch stores' latches. On the
layout of 29fb277, timed with sign-off's slow parasitics of run top-eco3 and
the functional and shift constraints, the largest borrow was 0.768 ns
(functional) and 1.118 ns (shift), and with ``set_max_time_borrow 2.0`` on
every latch no latch input missed. Commit 2d278d9 adds that bound to the top's
constraints, as the partition's have it.

Top figures (top-record)
------------------------

The top's figures were written to runs/signoff.csv by a run of the checks that
give them::

    signoff run signoff/tonopah_mrb.toml --only design,size,placement,routing,parasitics,slack,power,bench,exceptions,constrained,record --record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_gbps=10 bench_isolation_cycles=12 bench_restart_cycles=52 bench_frame_errors=0 synth_cells=26630 die_area_um2=6.9617e+06 core_area_um2=6.9117e+06 cell_area_um2=8.563e+05 wire_length_um=3.5711e+06 power_mw=57.87 period_ns=8 setup_slack_ns=0 hold_slack_ns=0.10641 timed_endpoints=44087 exceptions=18 excepted_endpoints=210 max_delays_ns=8

The top's power figure counts the top's own cells and SRAMs. The partitions'
timing views have no power tables, so the block's total is about the top's
figure plus four times the partition's 28.6 mW, 172 mW. What release 1.1's top
figure of 247.6 mW included was not checked here, so the two are not compared.

Flat timing and clock trees
---------------------------

``make flat-timing clock-tree`` times both final netlists together with each
copy's extracted parasitics. Its reading of a partition copy's constraints
stopped on the partition's latch borrow bound, which the copy's reader did not
know (fixed in commit f3fead5). It then ran on the layouts of c0ba882 and
failed on the clock trees and on AHB input hold in shift mode:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - measured
   * - clk_core window, func, slow
     - 0.7 ns, ending by 5.1 ns
     - 3.528 to 4.445 ns, 0.918 ns wide (FAIL)
   * - rclk skew, each port, slow
     - 0.5 ns
     - 1.016 ns, from 1.242 to 2.257 ns (FAIL)
   * - clk_core, rclk and hclk insertion, slow
     - 5.1, 4.6 and 2.7 ns
     - 4.445, 2.259 and 1.304 ns
   * - hclk skew
     - 0.5 ns
     - 0.009 ns
   * - AHB input hold, shift mode
     - 0
     - -0.183 ns slow, -0.072 ns fast, 11 and 12 ends at
       ``u_ahb_slave.phase_address`` (FAIL)
   * - every other path group, func and shift, slow and fast
     - 0
     - met; worst hold +0.086 ns (MAC outputs, shift, fast)

At the slow corner the top's registers take ``clk_core`` at 4.142 to 4.445 ns
and the partitions' at 3.528 to 3.871 ns, so the window spans both levels'
trees. The earliest pins are the partitions' SRAM clock pins, and on ``rclk``
the earliest pin is the receive FIFO's SRAM (1.242 ns) and the latest a receive
check register (2.257 ns). At release 1.1 the window was 0.586 ns and the
``rclk`` skew 0.392 ns. The shift-mode AHB hold misses follow from the same
spread: flat, the budget's reference register is taken at the mean of every
``scan_clk`` sink of both levels (3.904 ns), while the AHB registers sit on the
top's later tree (4.173 to 4.476 ns). Sign-off, which times each level with
the partition's views, passes both modes (top-eco4).

These are the project's own checks. A fix needs the partitions' clock pins
later at the top (delay cells after the tree, as the test clock already has at
the fabric mux) and the partition's SRAM clock pins balanced with its
registers, and then both layouts again. That was not done for release 2.0.

Not run
-------

The kit's density deck on the new GDS files was started and stopped when the
layouts were rebuilt; it was not run on the final layouts. The partition's
mutant check with the new partition bench runs (run port-mut5, ``--only
lock,design,coverage,mutants -j 3``) passed lock, design and coverage and was
stopped during its mutant check, to keep the machine for the release run, so
the draw's count with those runs is not known.
