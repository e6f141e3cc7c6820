Survivors of release 2.2's mutant draws
=======================================

The release runs of release 2.2 (runs/release-6, runs/release-7) drew the same
mutants at each level and left four survivors at each with the locked
top-level bench alone, which is what counts at a release: 0, 21, 91 and 94 at
the top, and 11, 12, 16 and 31 in the partition. Each was taken to the RTL and
to the Tonopah-MRB interface, to decide whether the change can be seen at the
block's pins. The top's four got runs of a new bench beside the top-level one,
``tonopah_mrb_paths_tb`` (commit 16c9583), written from the Tonopah-MRB
interface and specification, and the partition's sign-off runs it too (commit
b1fbe74). All five of its runs pass on the RTL at both levels.

Top survivors
-------------

Each mutant was first applied by hand to its own instance, in a scratch copy of
the RTL, and then run in sign-off's own mutated build of the path bench, from
the top's mutant check at commit 9f3a330 (``bench2/test=NAME.sh
+signoff_mutant=N``, as the ``.cmd`` files give it). The lines are from the
second.

.. list-table::
   :header-rows: 1

   * - mutant
     - seen at the pins
     - run that fails on it
   * - 0, port 3 lane 0's ``flood`` stuck at 0
     - yes, as FL of the frames that port 3 sends on its lane 0
     - ``flood_lanes``: one ringlet of each ring carries flood count 0, so
       that the floods of both ports of the other ring leave one egress port,
       one on each lane. ``port 3 sent frame 17 from port 0 as tag 00000011
       ... FL 0 BR 1 SC 0, expected ... FL 1 BR 1 SC 0``
   * - 21, bit 0 of port 1's held status word inverted after the publish
     - yes, with short stops of ``rclk1``
     - ``status``: ``rclk`` stops for 25 ns after each rising edge, longer
       than the status capture and far below the stop detector's threshold
       of 8 core cycles. ``with short ringlet clock stops: port 1
       PORT_STATUS reads 40000001, expected 40010001``, and ``port 1 sent
       class C frame 4 at a fair rate of 0``. With a free-running ``rclk`` the
       held bit is right when the core side takes it, as runs/mutants-8 found.
   * - 91 (control), a switch source buffer's end-of-frame condition inverted
     - yes, after a restart
     - ``restart_drain``: a frame cut by its source port's stop is dropped at
       the switch, and the floods sent after the restart follow it. ``after
       the restart: frame 13 from port 2 did not leave port 0 within 4000
       ns``. The reason in runs/mutants-8, that the drain and the idle state
       discard the same words, does not hold once the source comes back up
       during the drain.
   * - 94 (control), port 1's class B queue memory turn stuck at 0
     - yes, as words that a source port holds back
     - ``lane_share_ringlet1``: two backlogged sources, one sending class B
       committed and one B excess, share one egress port's class B queue
       memory while that port sends; each may be held in at most 8 of 300
       core cycles. ``port 3, lane 1 of port 1, class B: held in 61 cycles of
       300 core cycles, 126 words taken``. ``lane_share_ringlet0``, which
       sends to ports 0 and 2, passes on it.

The top's mutant check at commit 9f3a330, which counts the further benches
(``signoff run signoff/tonopah_mrb.toml --only lock,design,mutants -j 4``,
9,855 s), catches all four::

    PASS  mutants      2 of 2 items passed, 9855 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: set aside by rule, without proof, and redrawn: 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Its report reads ``100 % (at least 85), 30 of 30 caught (2 others proved
equivalent)`` and ``100 % (at least 70), 20 of 20 caught (2 others proved
equivalent, 1 set aside)``, and its ``mutants.csv`` gives 0, 21, 91 and 94 as
caught by the path bench's ``flood_lanes``, ``status``, ``restart_drain`` and
``lane_share_ringlet1``. At a release only the top-level bench counts: 28 of
30 and 18 of 20, as the notes say.

Partition survivors
-------------------

The partition's mutant check at commit 9f3a330, which counts the partition
bench, left two of the four (``signoff run signoff/ringlet_port.toml --only
lock,design,mutants -j 3``, 3,758 s)::

    PASS  mutants      2 of 2 items passed, 3758 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 12 (all): rtl/port/rp_queue_desc.v:132: bit 0 of a constant inverted in 'aborted[done0_index] <= done0_aborted', in the logic of u_egress.g_queue[2].u_desc.aborted
            note: survivor 16 (all): rtl/port/rp_queue_port.v:34: '!read_request' stuck at 1 in '!read_request && write0_request', in the logic of u_egress.u_port_b.tie
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

So the partition bench catches 11 (``scan_capture``) and 31 (the ringlet clock
mux), as runs/mutants-8 found for their forms there.

.. list-table::
   :header-rows: 1

   * - mutant
     - seen at the pins
     - reason or stimulus
   * - 12, lane 0's abort write to a descriptor queue becomes an OR
     - no
     - As in runs/mutants-8 (there also 12): the aborted bit is cleared when
       the descriptor is reserved and only that frame's own end writes it, so
       OR and write give the same bit.
   * - 16, the lane tie of queue memory B also taken on read cycles, so that
       the turn flips on reads
     - yes, as words that a source port holds back
     - The partition bench's ``lane_share`` run holds a lane 8 words while the
       other moves (3 on the RTL), within its bound of 16, so it passes.
       Applied by hand to the RTL (all four copies, as sign-off's partition
       check does), it fails the path bench's ``lane_share_ringlet0`` (sources
       held in 15 and 13 of 300 core cycles) and ``lane_share_ringlet1`` (17),
       where at most 8 are allowed and the RTL holds 0.

With the path bench as a further bench of the partition (commit b1fbe74), the
same check (``-j 3``, 3,881 s) catches 16 in sign-off's own run and leaves only
12::

    PASS  mutants      2 of 2 items passed, 3881 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 12 (all): rtl/port/rp_queue_desc.v:132: bit 0 of a constant inverted in 'aborted[done0_index] <= done0_aborted', in the logic of u_egress.g_queue[2].u_desc.aborted
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

Its report reads ``96.667 % (at least 85), 29 of 30 caught (3 others proved
equivalent)`` and ``100 % (at least 70), 20 of 20 caught``, and its
``mutants.csv`` gives 16 as caught by
``tonopah_mrb_paths_tb.test=lane_share_ringlet0``. At a release only the
top-level bench counts, which still catches 26 of 30 and 20 of 20 there.
