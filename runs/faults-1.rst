Four RTL faults of release 2.0
==============================

Release 2.0 had four faults in its RTL: the shaper let B-excess and C frames
start at a fair rate of 0, the egress lane took about 0.6 words per cycle, and
two resets could change, between clock edges, what registers of another reset
sample. This record gives each cause, its fix and how it was checked. The
layouts and sign-off of the fixed RTL are in runs/release-5.

Shaper at a fair rate of 0
--------------------------

The shaper's ``open``, which lets the scheduler start queues 2 and 3, tested
the bucket (``primed``, ``pending``, S > 0) but not the fair rate, which only
``holding`` tested. After every reset and restart the bucket starts full at
SHAPER_BURST * 256, so up to SHAPER_BURST bytes and one frame left at a fair
rate of 0. ``open`` now also needs a non-zero fair rate.

The partition bench run ``shaper_zero_rate`` (fair rate 0 from reset,
SHAPER_BURST 0x0640, eight frames of 24 to 200 bytes in classes 0 to 3 on both
lanes) fails on the release RTL and passes on the fixed one::

    release 2.0:  shaper_zero_rate: ERROR 4 B-excess and C frames started toward the MAC at a fair rate of 0
    fixed:        shaper_zero_rate: 4 frames started at fair rate 0: class A 2, B committed 2, B excess 0, C 0
                  shaper_zero_rate: fair rate 0100 at the MAC, PORT_STATUS 01000001 ... BENCH PASS

Egress lane rate
----------------

The lane loaded its oldest-word register from the input only while it and the
ring were both empty. A word that arrived as the head was popped went into the
ring, the head stayed empty for a cycle, and at one word per cycle the lane
held two words, which raises ``egr_full``. The top then paused for its
pipeline, so every stream through a lane was paced, refused frames included.
The head now refills from the input whenever it refills and the ring is empty.
To keep this cycle's pop off the ring's write enable, the ring is still written
whenever the head was full before the pop. Such a word goes into the free slot
at the write pointer, which does not advance, so the next word overwrites it.
No other buffer of either level loads its head this way.

The partition bench run ``refused_rate`` (fair rate 1, SHAPER_BURST 24, a
1,600-byte C frame, four 48-byte B-excess frames, then a refused 1,600-byte
B-excess frame at the lane rule's full rate, then a class A and a B-committed
frame on the other lane):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - fixed
   * - refused frame, cycles for 200 words
     - 317
     - 200
   * - refused frame, cycles with ``egr_full[0]`` high
     - 120
     - 0
   * - ordinary stream on lane 1, cycles for 300 words
     - 481
     - 306 (3 reservation cycles per frame)
   * - ``evt_drop`` bit 3 pulses for the refused frame
     - 1
     - 1

Both runs were seen to fail on the release RTL in the simulator and in
Verilator, and each fails with only its own fault present. The Switch fill
count is unchanged, because a lane whose frame waits for its queue pops
nothing.

Reset assertion crossings
-------------------------

Both levels were read for every register of one reset tree that takes, with no
clock edge between, a signal that another reset clears asynchronously. Three
places did so in the release:

- ``hresetn`` alone cleared the AHB state machine and its synchronized reset at
  once, and ``launch``, built from both, is the load enable of the request
  toggle and its 47 held bits, which follow the core reset. The toggle could
  flip while part of the address or data kept the previous access's value.
- ``core_rst_n`` alone cleared ``core_ready``, the request toggle and the
  acknowledge synchronizer on hclk at once, and the state machine, HRESP,
  HREADYOUT and HRDATA, which follow ``hresetn``, sampled them. The core side's
  read data, which HRDATA samples, was cleared at once as well.
- ``rrstN_n`` alone cleared the header check at once, whose FIFO write
  request, data, status write and status bit are combinational from its queue
  pointers and latch file, while the receive FIFO and status FIFO write sides
  follow only the controller's crossing reset. The header check's drop flags
  into the drop-event counts, and MAC transmit's pop into the tx FIFO read
  side, crossed the same way.

Fixes:

- A new synchronizer, ``reset_edge_sync``, takes a reset through two flops that
  have no reset of their own, so that it asserts and releases just after clock
  edges. ``hresetn`` and the core reset as seen on hclk now pass it. The AHB
  state machine, the held address phase and HRDATA take the synchronized
  ``hresetn`` on the edge, and only HREADYOUT and HRESP, which no register
  samples, still follow ``hresetn`` at once. The core side's read data has no
  reset. A core reset clears the core side's acknowledge toggle, which can look
  like the end of an access. The AHB side takes the acknowledge one edge after
  its synchronizer, so that ``core_ready``, whose synchronizer the same pin
  reaches within 8.0 ns, falls first and the access ends with ERROR.
- In each partition ``rrst_n`` reaches the header check and MAC transmit
  through ``reset_edge_sync`` on rclk (``u_mac_reset``). It still clears the
  MAC-facing registers and the stop detector's toggle at once, since the
  interface and the top-level bench ask for that, and only the pins and a
  synchronizer read them. The header check and MAC transmit track the pins by
  their own copies of ``mac_rx_ready`` and ``mac_tx_valid``.
- A word that the header check takes in the two edges before its reset, while
  the pin is already low, reaches no FIFO, because the reset clears it first.
  The header check holds each frame status two edges, and each drop one edge,
  before the crossing tree takes them, so that an ``rrst_n`` that falls in the
  cycle after a status or drop is decided still cancels it, as it did when the
  reset acted at once. The partition bench run ``reset_cut`` (a bad header cut
  after its fifth word, a good frame cut with its last word in the header
  queue) checks this; it failed with ``ERROR evt_drop 0001`` before the two
  stages were added.

The first form of the AHB fix cleared the state machine on the clock edge by
its synchronized reset alone. The four-state simulation of the top's final
netlist then left HREADYOUT and HRESP unknown after reset, because gates keep
an unknown state through a hold-or-clear choice that the RTL resolves, and the
top-level bench on that netlist saw no address phase accepted (``make ci``:
``FAIL: 2 control outputs are unknown after reset``, and ``ERROR AHB address
phase to 00000020 never accepted`` in the netlist figures). The state machine
is now cleared asynchronously, but only by ``rst_n | hresetn``, so that it
enters reset just after the edge at which the synchronizer falls and leaves it
when ``hresetn`` rises. The four-state simulation of the synthesized top fails
with the first form and passes with this one.

These crossings cannot fail in a simulation without delays, so they were
checked as follows:

- Structure. The sign-off crossing rows of these resets now name only what
  they cover: ``core_rst_n`` enters only the core side's synchronizers and
  ``u_fabric_core_reset``, ``hresetn`` only ``u_fabric_reset`` and, at once,
  HREADYOUT and HRESP, and ``rrst_n`` only ``u_toggle_reset`` and
  ``u_mac_reset``. The crossings check fails if a raw reset reaches any other
  register. Sign-off states that it does not judge reset-domain crossings.
- Reading. Every reset tree of both levels and every register that samples
  another tree was listed. A receiver that the same pin clears at the same
  time, a crossing through a two-flop synchronizer, and storage that is written
  again before it is read after the reset (FIFO and queue words behind reset
  pointers, latch files cleared by their reset pin, tables cleared in the 512
  cycles after a core reset) were taken as harmless.
- Function. The top-level bench (resets alone and together at their minimum
  lengths, in each cycle of an AHB crossing and of a frame) and every partition
  bench run pass on the fixed RTL.

Left open
---------

- Until a reset reaches the registers behind its edge synchronizer, those
  registers go on sampling the bus or the MAC. A write whose data phase
  ``hresetn`` cuts is passed to the core side with the HWDATA on the bus at the
  end of that phase, and a MAC that clears its outputs at once on ``rrstN_n``
  just before an ``rclkN`` edge can present a mixed word there. The release
  cleared the AHB state machine and the header check at once, which discarded
  such a transfer. An ``hresetn`` that falls again within two edges of its
  release reaches the state machine at once. The integration notes state what
  the master and the MAC must do.
- The paths from a reset synchronizer's clocked output through the registers'
  clear arcs are not timed, since static timing leaves preset and clear arcs
  off. That a reset asserted just after an edge has settled before the next
  edge rests on the 8.0 ns and one-period bounds of the reset nets.
