Stop and restart figures on the final netlists
==============================================

The stop and restart targets must hold on the routed design, not only on the
RTL. ``make netlist-figures`` runs the top-level bench's ``stop_restart`` and
``workload`` runs on the top's final netlist with the partition's final
netlist in all four places, and the partition bench's ``rx_fill`` run on the
partition's final netlist. The kit's cell models and SRAM models are those of
the other netlist checks. The check reads the FIGURE lines against their
bounds, and it fails on a missed bound, a missing FIGURE line, a run that does
not end within its time-out (1200 s by default), a simulator error, an ERROR
line or BENCH FAIL from the bench, and a run with no BENCH PASS.

During both top-level runs, 14 control outputs of the top are watched for
unknown values (X or Z): ``port_up[3:0]``, ``mac0_rx_ready`` to
``mac3_rx_ready``, ``mac0_tx_valid`` to ``mac3_tx_valid``, ``ahb_hreadyout``
and ``ahb_hresp``. The watch is the four-state check's monitor, bound into the
bench by a file that the script writes, and it samples every nanosecond from 16
core cycles after all resets are released until the run ends. Any unknown
sample fails the run.

The simulation has no cell or wire delays. The kit's cell models run without
their timing (``-nospecify``), so these runs check function and the figures
in cycles only. Timing on the routed netlist is covered instead by sign-off's
slack and clock-crossing checks on the extracted layout.

Inputs
------

The runs were made at commit da33d92, on a clean export of that commit, so the
RTL and both benches are those committed there. The netlists are the final
netlists that were in the build folder at commit 61665d0, copied before any
later rebuild. They are the same files as the hand-off set:

.. list-table::
   :header-rows: 1

   * - netlist
     - SHA-256
   * - ``ringlet_port/final/ringlet_port.v``
     - ``5a2de98f0766cd62...``
   * - ``tonopah_mrb/final/tonopah_mrb.v``
     - ``5cafcb5fc3a07769...``

Every run used seed 1, the bench's default, and 4 simulator threads. The RTL
figures come from the same runs on the RTL (``make netlist-figures-rtl``).

Results
-------

Every figure is met on the final netlists, and each equals its RTL value. The
bench's progress lines of all three runs are the same on the netlists as on
the RTL, to the time stamp, and no watched output was unknown in any sample
(90,006 samples in ``stop_restart``, 125,206 in ``workload``).

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - bound
     - RTL
     - final netlists
   * - ``isolation_cycles``
     - stop_restart
     - at most 24
     - 12
     - 12
   * - ``restart_cycles``
     - stop_restart
     - at most 300
     - 52
     - 52
   * - ``frame_errors``
     - stop_restart
     - 0
     - 0
     - 0
   * - ``throughput_gbps``
     - workload
     - at least 10.0
     - 10.0000
     - 10.0000

Port by port, the netlist run of ``stop_restart`` gives::

    [29.052 us] stop_restart: port 0 back: isolation 11 cycles, restart 50 cycles, port_up low for 26 rclk edges after the return
    [36.492 us] stop_restart: port 1 back: isolation 12 cycles, restart 52 cycles, port_up low for 27 rclk edges after the return
    [41.980 us] stop_restart: port 2 back: isolation 12 cycles, restart 52 cycles, port_up low for 27 rclk edges after the return
    [48.540 us] stop_restart: port 3 back: isolation 12 cycles, restart 51 cycles, port_up low for 26 rclk edges after the return

In ``workload`` every port moved 1.0000 words per rclk cycle in each
direction. The partition bench's ``rx_fill`` run passed on the partition's
final netlist.

Run times
---------

Wall-clock seconds of each simulation, compilation included:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - final netlists
     - bad netlist
   * - stop_restart
     - 1.3
     - 7.6
     - 82.9
   * - workload
     - 1.6
     - 13.0
     - 81.1
   * - rx_fill
     - 0.2
     - 1.0
     - 0.5
   * - whole target
     - 3.3
     - 21.8
     - 169.7

The bad netlist's runs are slow because its unknowns spread through the
design, and they last until the bench's watchdog, which that target sets to
200 us.

A bad netlist
-------------

``make netlist-figures-broken`` writes a copy of the partition's final netlist
in which the 30 flops of ``u_port_ctrl`` have their ``RESET_B`` tied to 1
(``tests/cases/cut_port_ctrl_reset.py``), and runs the same check on it. The
check must fail with an unknown ``port_up`` in ``stop_restart``. It failed on
all three runs, and the target passed::

    FAIL: stop_restart: error in the log: [0.212 us] ERROR port_up is xxxx after reset
    FAIL: stop_restart: error in the log: [16.220 us] ERROR port_up is 0000, expected 1111 after reset
    FAIL: stop_restart: the bench printed BENCH FAIL
    FAIL: stop_restart: unknown ahb_hreadyout in 183370 of 199676 samples, first at 16630.5 ns
    FAIL: stop_restart: unknown mac0_rx_ready in 199676 of 199676 samples, first at 324.5 ns
    FAIL: stop_restart: unknown port_up[0] in 199676 of 199676 samples, first at 324.5 ns
    FAIL: rx_fill: error in the log: [0.204 us] rx_fill: ERROR unknown control output after reset (ing_valid x mac_rx_ready 0 port_up x)
    FAIL: stop_restart: no FIGURE isolation_cycles line
    FAIL: workload: no FIGURE throughput_gbps line
    figures on the netlist: FAIL
    the check failed on the bad input, as it must

All 14 watched outputs were reported unknown in both top-level runs, and no
figure was printed. The time-out, a simulator that exits with an error, and
missed bounds were also tried once each, with a stand-in command in place of
the simulator and with ``--timeout 4`` on the real netlists, and each failed
the check.

Not covered
-----------

Each run uses one seed. The other ten runs of the top-level bench are left to
sign-off's gate-level simulation, which runs every run on the final netlists
without delays. The bad netlist breaks the controller in all four partitions
at once, because they share one netlist.
