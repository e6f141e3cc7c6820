An AHB write cut by hresetn alone
=================================

Release 2.1 takes ``hresetn`` to the AHB state machine through a two-flop
synchronizer that asserts on hclk edges (runs/faults-1). The state machine
therefore stays in the data phase for up to two more edges after ``hresetn``
falls. A master on the same reset drives HTRANS IDLE and HWDATA 0 at once, and
at the first data-phase edge ``launch`` loaded the request's write data from
HWDATA and toggled the request, so the core side wrote the master's reset
data. This record gives the cause, the fix, the check of the MAC side, and the
new layout of the top. The layouts and sign-off runs are in runs/release-6.

Cause
-----

Input, at the top with all clocks at their rated periods: REMAP_LO holds
0xE036E08C; the address phase of a word write of 0x91FF9B47 to REMAP_LO is
taken at hclk edge E0; 1 to 15 ns later ``hresetn`` falls and the master's
outputs go to their reset values; ``hresetn`` stays low for 100 to 140 ns, and
the next access reads REMAP_LO. Release 2.1 read 0x00000000, as did a port's
SHAPER_BURST and FLOOD_SEL. Release 2.0 had cleared the state machine at once
and kept the old value.

The first fix tried
-------------------

The first form sampled HWDATA at the first data-phase edge into a register of
the AHB slave and launched the request three hclk edges later, once an
``hresetn`` that fell before that edge would have reached the synchronized
reset, metastability included. Every access took three more hclk cycles, 60
ns, and the top-level testbench's ``meters`` run failed::

    ERROR the cuts did not pass the coloring: 14 frames yellow and 0 red

That run moves a meter write through the coloring of a frame in 1.6 ns steps,
from 96 to 118 ns after the frame's sof, and the rate write sweep of the same
run from 100 to 132 ns. On release 2.1 the burst cut turns from red to yellow
between 105.2 and 106.8 ns, and the rate write from class B to class A between
108.4 and 110.8 ns, so a write may land at most about 9 ns later than it does
now. The testbench is locked, so the form was dropped.

Fix
---

The register decode on clk_core now takes ``hresetn`` as data through a
two-flop synchronizer (``u_register_block.u_bus_reset_sync``) and drops a
request that finds it low: it acknowledges the request and makes no access.
Every sample of the bus that an access uses (address phase, write data at the
launch edge) is taken at or before the launch edge on hclk. An ``hresetn`` that
falls before that edge falls before the request toggle leaves its register.
The constraints bound ``hresetn`` to the new synchronizer's first stage within
4.0 ns of the pin, half a clk_core period. The toggle's synchronizer passes it
at the second clk_core edge after it arrives at the earliest, and the decode
takes the request two edges after that. By then the reset's synchronizer has
sampled a settled low at least once, at the second edge, so it reads low at
the decode even if its first sample went metastable. No cycle is added to an
access, and the ``meters`` run passes with the same straddle points.

An access that the decode has taken completes, as before. One that ``hresetn``
cuts in its data phase is made whole, if ``hresetn`` fell after its launch edge
and reached the decode late, or not at all. The interface's ``hresetn`` row
now says so.

The AHB reset bench
~~~~~~~~~~~~~~~~~~~

A new bench beside the top-level one, ``tonopah_mrb_reset_tb`` (run
``hresetn_cut``), drives a master that resets its outputs at once when
``hresetn`` falls. For REMAP_LO, port 1's SHAPER_BURST and FLOOD_SEL it writes
an old value, then cuts a write of a different non-zero value with ``hresetn``
at 1, 4, 8, 12 and 15 ns after the address phase, low for 100 and 140 ns, and
in each later data-phase cycle, and reads the register back. 56 cases in all,
with uncut controls::

    release 2.1:  BENCH FAIL hresetn_cut: REMAP_LO hresetn 1 ns after edge 0 of the write, low 100 ns:
                  reads 00000000, expected e035e08f (old) or 92ff9847 (new)
                  hresetn_cut: done, 30 failures in 56 cases
    fixed:        hresetn_cut: done, 0 failures in 56 cases ... BENCH PASS

Sign-off runs it under its coverage check, which failed on release 2.1 with
the first line above. A release run leaves benches other than the top-level
one out, so ``make signoff`` also runs each level's further benches through
the coverage check (``make extra-bench-tonopah_mrb``).

The MAC side of rrstN_n
-----------------------

The integration notes asked a MAC that clears its outputs at once on
``rrstN_n`` not to let them change within the setup window of an ``rclkN``
edge. That edge can take a mixed word, the old word with any of its bits
cleared. The partition's RTL was traced edge by edge for such a word:

- The header check takes it at edge F and decides its frame status or a drop
  at F+1. The reset reaches the header check just after F+2 at the latest,
  when the fall comes just after F or the synchronizer's first stage takes it
  one edge late.
- A frame status waits two edges before the status FIFO takes it (F+4), and a
  drop one edge before the drop counts take it (F+3). The reset cancels both.
- The word itself can be written into the receive FIFO at F+2, and the ingress
  can pass it to the switch as a body word. The frame never gets its last word,
  because its status never comes. The port stops, the switch aborts the frame,
  and the far partition's egress lane discards it.

A word sampled as the MAC's outputs change therefore reaches no ring, and the
rule was taken out of the integration notes. The trace also showed that the
interface promised more than the RTL does for words taken before the fall: a
header drop decided at the last edge before ``rrstN_n`` falls is counted, and
a frame status decided there is delivered if the synchronizer takes the fall
one edge late. Both come from words that the MAC sent before its reset. The
interface's Resets section now states this.

The partition bench run ``mac_reset_window`` presents mixed words at the edge
around the fall (last word with data cleared, with and without eof, a body
word, the LEN/HEC word, a sof word between frames with and without sof, a
one-word frame), with ``rrst_n`` falling 0.5 ns before or 7.5 ns after that
edge, at several phases against clk_core. It fails if a cut frame ends at the
core side or a drop is counted, and checks that the next frame arrives whole
after the restart. It passes on the RTL and fails on copies with the status
stages removed (``ing frame ended after 8 words (eof 1 abort 0), although
rrst_n cut it``), with one status stage, and with the drop stage removed
(``ERROR evt_drop 0001``).

Layout of the top
-----------------

The change adds two flops and a few gates at the west end, but the top's
placement is laid out afresh, and its detailed route then stalled. Every
placement of the new netlist left 798 to 1,309 violations, most of them in the first
35 um in front of the partitions' densest pin groups, where the core-side pins
stand two to a micron (``egr_data``, ``ing_data`` and the configuration bus).
Global routing reported the same spots over capacity for release 2.1 as well
(about 5,000 tracks of overflow in both), whose route closed in its second
call.

An antenna diode stood in the first row at each core-side input pin (about 600
of the 1,585 diodes), and the via stacks down to them took the tracks that the
pin wires need to leave the partition edge. The flow now places those diodes
20 um into the spine, on the same nets. On the same placement the route then
closed in its first call, where it had stalled at 804 to 1,069 violations.

.. list-table::
   :header-rows: 1

   * - run, on the new netlist
     - violations that the router's last call left
   * - release 2.1's flow
     - 1,069
   * - soft placement blockage 20 um deep over both pin fields
     - 1,309
   * - wires spread off the tracks (``-spread_off_track``)
     - 804, then the router rested
   * - 0.4 of Metal3 kept free in global routing, and also 0.2 above
     - 798, and 1,007 when stopped
   * - a router time limit of 2,400 s for further starts
     - 804, then the router rested
   * - placer's routability inflation capped at 0.85 and at 0.9
     - 909, and 992 when stopped
   * - diodes 20 um into the spine, with off-track spreading
     - 0, in the first call

Only the diode offset and the off-track spreading, which acts once the route
is clean, were kept.

Sign-off and the flat check then found four faults on the routed layout, each
mended by the engineering change stage, which always starts again from the
router's result:

.. list-table::
   :header-rows: 1

   * - fault
     - mend
   * - slew 1.099 ns at seven loads of the ``clk_core`` pin net (limit 1.0); the
       change had put a buffer in front of each load, which left the port's
       1.38 mm wire on the pin
     - a net driven by a port gets one buffer beside the port that takes all
       its loads
   * - one latch word's write net read as open by sign-off's extraction
       (``u_frame_switch.g_source[2]...write_stage[29]``); its paths met only
       end to end, and routing it again drew the same paths
     - the top lists it, and the change splits it with a buffer at its driver
   * - flat clk_core window 0.729 ns (limit 0.7): only the north partitions'
       clock pins got a buffer
     - a clock target on one partition's clock pin is given to every copy
       (window 0.499 ns)
   * - hold -0.028 ns at ``ahb_hrdata[26]`` in the shift mode at the fast
       corner (flat check): the fabric tree leads the core tree that the
       output budget counts from, and the flow's constraints time the AHB
       outputs in the functional mode only
     - a delay cell in front of each of the 34 AHB outputs (+0.114 ns there)

The last two live in the top's own change procedures
(``flow/tonopah_mrb/eco_limits.tcl``), so the partition's change stage and
layout stay release 2.1's.

Left open
---------

- The decode's guarantee rests on the 4.0 ns bound of ``hresetn`` to its
  synchronizer and on the request toggle's own path, which static timing
  checks, and on the two synchronizers being of equal depth. No simulation
  with delays checks it.
- A write whose data phase ``hresetn`` cuts just after its launch edge may
  still be dropped, if the reset reaches the decode first. Nothing is made
  that the master did not issue.
- Sign-off does not judge reset-domain crossings.
