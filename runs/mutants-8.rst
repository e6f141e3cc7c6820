Survivors of the latch-file RTL's mutant draws
==============================================

The RTL frozen at commit de87009 gives new mutant draws at both levels. Each
survivor was taken to the RTL and the Tonopah-MRB specification and interface,
to decide whether the change can be seen at a partition's or the block's pins.
Where it can, the partition bench got a run that passes on the RTL and fails on
the mutant. Where it cannot, the reason was checked by simulation or proof.

Draws
-----

The partition's draw is that of run port-mut4 (``signoff run
signoff/ringlet_port.toml --only mutants -j 4``, 2,934 s, with the partition
bench's ``rx_fill`` run only)::

    PASS  mutants      2 of 2 items passed, 2934 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The top's draw is from a whole run of the top on a scratch build of commit
de87009, whose RTL is the one in use: 27 of 30, and 18 of 20 in control. The
release run draws both again (runs/release-3).

Partition survivors
-------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - seen at the pins
     - reason or stimulus
     - partition bench run
   * - 11, the datapath clock gate never closes (``u_port_ctrl.state[1]`` stuck at 1)
     - only in scan capture
     - In functional mode the datapath is held in reset whenever the gate would
       be closed. With the port stopped and ``scan_mode`` raised, the resets
       are held off, and ``egr_full`` must keep its reset value until the
       controller has counted the returned clock.
     - ``scan_capture``: ``ERROR egr_full 00 in cycle 1 of capture, before the
       controller can have counted the clock``
   * - 12, lane 0's abort write to the B-excess descriptor queue becomes an OR
     - no
     - The aborted bit is cleared when the descriptor is reserved, and only that
       frame's own end writes it, so OR and write give the same bit. A probe in
       a scratch copy of the RTL found the bit at 0 at all 3,682 frame ends of
       the twelve top-level runs and the 28 of the partition bench.
     - none
   * - 16, queue memory B's lane turn also flips on read cycles
     - yes, in ``egr_full``
     - While a long B-excess frame is read from queue memory B and both lanes
       write B-committed frames, the turn flips twice between write slots and
       one lane wins every write.
     - ``lane_share``: ``ERROR lane 1 held full while 97 words of the other
       lane were taken, at most 16 expected`` (3 on the RTL)
   * - 30, ``clk_core`` input of the ringlet clock mux stuck at 0
     - in scan capture
     - With ``scan_mode`` at 1 the ringlet side runs on ``clk_core``, so a
       stopped port must come back up.
     - ``scan_capture``: ``ERROR port_up did not rise in scan mode, with
       clk_core as the ringlet clock``
   * - 91 (control), ``rrst_n`` lost from the ringlet reset
     - yes
     - ``rrst_n`` asserted for 200 ns right after the fifth word of a frame with
       a bad header must clear the header check at once, so no drop is counted.
       The mutant keeps checking and counts one.
     - ``reset_cut``: ``ERROR evt_drop 0001`` (at each of 8 ``rclk`` phases)

``egress_rollback`` sends a good, an aborted and a good frame on each lane and
class and checks the rewrite. No partition survivor needs it, but it catches
the partition-level form of top mutant 0 below. The evidence lines come from
the bench built in Verilator with sign-off's options on sign-off's mutated
netlist (``+signoff_mutant=N``), and the simulator gave the same lines. All
five partition bench runs pass on the RTL with seeds 1 to 4, in the simulator
and in Verilator.

Two reasons in runs/mutants-7 do not hold in this form: the lane turn (there
mutant 15) can hold one lane out for a whole frame, and the lost ``rrst_n``
(there 91) is decided by the drop count, not by frame delivery. The datapath
gate mutants (there 7 and 28) can be seen in scan capture.

Top survivors
-------------

At the top only the locked top-level bench counts, so no run was added for
these.

.. list-table::
   :header-rows: 1

   * - mutant
     - seen at the pins
     - reason, and the change to the top-level bench that would catch it
   * - 0, port 3 lane 0's ``flood`` stuck at 0
     - yes
     - Port 3's lane 0 floods only while port 2 is down. Held at 0 in a
       scratch copy, it fails the partition's ``egress_rollback`` (``FL 0``
       where ``FL 1`` is expected). The top-level path was not simulated. A
       run that holds port 2 stopped while port 0 sends group and missed
       frames, and checks FL and the new HEC at MAC 3, would catch it.
   * - 21, bit 0 of port 1's held status inverted
     - no, in simulation
     - The held bit is right from 12.8 to 25.6 ns after each publish, and the
       synchronizer takes it 16 to 24 ns after. In a scratch copy 600 status
       changes at 4 phases gave the same core-side values. The RTL's own
       assertion on it fires, but the mutant check leaves assertions out.
   * - 29, bit 7 of the shaper's excess sum stuck at 0
     - no
     - Proved for all inputs (``sat -prove``): the debit is whole bytes, so
       the bit never changes the sign. The wording of runs/mutants-7, that the
       bit is always 0, was wrong, and its conclusion holds.
   * - 91 (control), source 2's drain exit inverted
     - no
     - Idle discards the rest of a frame as the drain does, and with the
       source down the buffer stays in the drain until ``port_up`` returns.
       Over four runs, 8,978 cases of an empty store with the source up, and
       no start of frame at the head while draining.
   * - 94 (control), port 1's queue memory B turn stuck at 0
     - at the partition's pins
     - The partition's ``lane_share`` catches it. At the top ``egr_full`` is
       internal, so it would show only in the timing of port 1's transmitted
       frames, which the interface does not fix. A run with ports 2 and 3
       sending B frames to port 1 during a long class B transmission, against
       a lane-sharing bound stated in the interface, would catch it.

The bound of 16 words in ``lane_share`` comes from the plan's rule that the
egress port alternates its lanes. The interface states no number for it.

With the new runs
-----------------

The partition's whole run on the build of commit 70ff806 (runs/signoff-8),
whose extra bench has the new runs, gave::

    pass all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    pass control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    note: survivor 12 (all): rtl/port/rp_queue_desc.v:132: bit 0 of a constant inverted in 'aborted[done0_index] <= done0_aborted', in the logic of u_egress.g_queue[2].u_desc.aborted

So every partition survivor but 12, which cannot be seen, is caught. The new
runs are not used at a release, where only the top-level bench counts (86.7%
and 95.0% here, as in the release run), and they came after the release
commit f53230b.
