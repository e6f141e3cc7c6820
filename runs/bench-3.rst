Bench for the bridged mark, shaped drops, admission order and MAC edges
=======================================================================

The bench and the reference model were brought up to six rules of the
specification: the bridged mark (BR, header word 3 bit 21) on every forwarded
frame and the drop of a received frame that carries it, whole-loop flood counts
while the far ring is wrapped, the drop of a B-excess or C frame at a full queue
while the shaper holds, admission to a class queue in the order of waiting, MAC
outputs that change only on a rising edge of their rclk, and the MAC's rule for
its frames after a clock stop. The model sets BR in every expected rewrite,
drops a marked frame ahead of every other forwarding rule and counts it at
0x50 + 4*N + 3, and lets a B-excess or C frame go missing at a port only while
the bench has lowered that port's fair rate, counted at 0x40 + 4*N + 3 of the
egress port. The bench MAC now samples ``port_up`` through two rclk flops and
abandons its frames in both directions when it sees it low, instead of starting
afresh after each long stop. A transfer while the port is down is accepted on
the first four rclk rising edges after ``port_up`` or ``core_rst_n`` falls,
counted in edges, since the reset request now waits for the clock.

Three runs were added, so the bench has twelve. ``returned_frames`` sends
marked frames (remapped, missed and group addresses) into every port with no
ring, ring B and ring A wrapped, then floods with a whole-loop TTL into each
wrapped far ring, and checks that every copy that comes back is dropped and
counted exactly. ``shaped_drop`` plays the review's case at bench scale: port 0
sends class C to port 2 and class A to idle port 3 with port 2's fair rate at 0
and at 0x0006 (about 25 Mb/s), then both ring A ports overload port 2's C queue
at the full fair rate with runs of 1,600-byte frames. ``mac_edges`` makes stops
below the threshold, asserts ``core_rst_n`` alone at eight rclk phases in
mid-traffic, stops each clock and brings it back from 2 cycles before to 2
cycles after the stop is declared, and lets one MAC resume its frame after a
detected stop. ``contention`` gained a phase in which port 1 sends 24-byte frames
back to back and port 0 sends 1,600-byte frames into port 2's class A queue. An
assertion in every run fails when a MAC-facing output changes between rclk
rising edges outside ``rrstN_n``, and every detected stop must keep ``port_up``
low for 8 rclk rising edges after the return.

On the RTL of commit 1e5f8ce every run fails, because no forwarded frame carries
BR. To see the other cases there, a private copy of the bench without the BR
expectation was run as well:

    port 0 MAC output changed 91.256 ns after rclk0's rising edge
    port_up[0] was low for only 6 rclk rising edges after the clock returned
    frame 55 from ring B left on ring B at port 3
    port 0 received only 0.0000 words per cycle with port 2's fair rate at 0000

On the new RTL all twelve runs pass at both levels, also with seeds 2 and 3:

    signoff run signoff/tonopah_mrb.toml --only lock,design,bench
    PASS  bench        20 of 20 items passed, 63 s (19.6 s of simulation)
    signoff run signoff/ringlet_port.toml --only lock,design,bench
    PASS  bench        16 of 16 items passed, 52 s (16.0 s of simulation)
    figures: bench_throughput_gbps=10 bench_isolation_cycles=12 bench_restart_cycles=52 bench_frame_errors=0

.. list-table::
   :header-rows: 1

   * - case
     - test
     - RTL of 1e5f8ce
     - new RTL
   * - 1, bridged frame returns to its source ring
     - ``returned_frames``, BR check in every run
     - fail: marked frames forwarded, no frame carries BR
     - pass: 18 marked frames at each port, all counted
   * - 3, wrapped flood misses stations
     - ``returned_frames``, ``remap_flood_wrap``
     - fail: wrapped floods come back and leave on ring B
     - pass: 13, 21, 16 and 15 copies came back to ports 0 to 3, all counted
   * - 2, shaper stalls class A
     - ``shaped_drop``
     - fail: port 0 receives 0.0000 words per cycle at fair rate 0
     - pass: port 0 receives 1.0000, 35 C frames dropped and counted, none at the full fair rate
   * - 4, short frames starve a long one
     - ``contention``, second phase
     - pass: 11 long and 58 short frames against floors of 3 and 6
     - pass: 11 long and 66 short frames
   * - 5, MAC outputs between rclk edges
     - edge assertion, ``mac_edges``, ``resets``
     - fail: outputs change 1 to 95 ns after an edge, at every core reset and stop
     - pass
   * - 6a, stop below the threshold
     - ``mac_edges``
     - pass
     - pass
   * - 6b, new frame within 300 cycles
     - ``stop_restart``, ``mac_edges``
     - pass: 12 to 55 cycles
     - pass: 50 to 57 cycles
   * - 6c, ``port_up`` low for 8 rclk edges
     - ``stop_restart``, ``mac_edges``, ``remap_flood_wrap``
     - fail: 5 to 7 edges
     - pass: 26 to 29 edges

Case 4 did not fail on the old RTL, which reserved a region as soon as a frame
reached the head of its lane and wrote it as space freed, so the order of
admission already was the order of waiting. A private copy of that RTL with
lane 1 given priority over lane 0 passed too (10 long and 145 short frames). The
floor check has therefore not been seen to fail on a design. The floors come
from the model's bound on the wait of a frame under that order, and are low
(3 of about 8 long frames that the window can carry). The short frames take only
about a fifth of port 2's bytes on both RTL versions, which the rules allow.

The restart figure rose from 16 to 52 cycles with the 32-cycle wait and the
synchronized reset request, within the 300 that the specification allows. The
mutant check was not run on this bench.
