Closure of the top's scan input setup
=====================================

The whole run of commit 971e1a5 (runs/signoff-6) failed the top's setup in the
functional mode at the slow corner on six wires from the top's ``scan_in``
pins to the partitions' scan inputs::

    fail setup/func/slow_1p08V_125C: -0.1107 ns (at least 0), scan_in[18] to
    u_port3/scan_in[2]; 6 of 18837 endpoints miss, by 0.3517 ns in all

In that mode the pins carry no data, but the constraints give them 2.0 ns of
the period from the mean clock arrival, as for the switch pins, and the wire to
the far partition is about 2.1 ns of inverters and long wire. The last inverter
of the worst path, ``rebuffer13348`` (``sg13g2_inv_4``), took 0.719 ns to drive
the partition's pin, whose view gives it 81 fF of input capacitance.

Cause
-----

The top's engineering change stage repairs setup on wires extracted with
sign-off's slow capacitance, then hold on the nominal wires. Its log shows that
the first repair fixed ``u_port3/scan_in[1]`` (-0.277 ns) and then saw no miss,
while the stage's own report after the hold repair, on the full slow
extraction, read -0.221 ns::

    eco: before slow setup -0.221 ns hold 0.373 ns

A third setup repair, added after the hold repair as a first try, again found
no violation and changed nothing (the final DEF was the same). The repair
judges each input port from the register that the constraints pick as the
clock's mean arrival, and its working parasitics differ from the full
extraction, so it does not see these paths. Timing the same routed layout with
the stage's full slow extraction gives -0.211 ns on ``u_port3/scan_in[2]``, and
with sign-off's own parasitics -0.097 ns, against sign-off's -0.111 ns.

Fix
---

The stage now ends its timing repair with sizing rounds of its own
(``eco_setup_targets`` and ``eco_mend_setup`` in the flow's common scripts). A
round reads the full slow extraction, takes every endpoint under -0.001 ns (a
latch input that borrows reads 0), sizes up the cell with the longest delay on
its worst path to at least twice its drive, and routes the changed nets. On the
top three rounds closed it::

    eco: setup u_port3/scan_in[2]      -0.221 ns, cell rebuffer13348 (sg13g2_inv_4) 0.400 ns
    eco: setup round 1: 5 stages sized up
    eco: setup round 2: 5 stages sized up
    eco: setup round 3: 1 stages sized up
    eco: setup misses left: 0 stages
    eco: after slow setup -0.000 ns hold 0.373 ns

Eleven cells were sized up (inverters and buffers on the scan wires and on an
event counter's carry). Detailed routing after each round had no violations.
The partition's stage does not repair timing, and its layout is unchanged.

Result
------

A sign-off run of the top's layout checks on the new layout (run top-eco3,
``--only placement,macros,grid,routing,antenna,constrained,exceptions,slack,electrical,clocks``)
passed every check, and its slack check failed only on the pending row that no
longer had a miss under it, which was then removed::

    fail pending/*: nothing fails under the pending row tonopah_mrb:slack: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - before (signoff-6, 971e1a5)
     - after (top-eco3, 29fb277)
   * - worst ``scan_in`` path, func, slow, sign-off
     - -0.111 ns
     - met
   * - worst ``scan_in`` path, func, slow, with sign-off's parasitics
     - -0.097 ns
     - +0.150 ns (``u_port1/scan_in[2]``)
   * - endpoints that miss setup, func, slow
     - 6
     - 0
   * - worst hold, both modes and three corners
     - +0.106 ns (func, fast)
     - +0.106 ns (func, fast)

The second row comes from timing the routed layout with the functional
constraints and sign-off's slow parasitics outside sign-off; the other rows are
sign-off's. The layout is that of commit 29fb277's flow, which the release run
rebuilds from a clean checkout.
