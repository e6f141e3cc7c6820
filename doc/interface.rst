Tonopah-MRB interface
=====================

Tonopah-MRB joins ring A (MAC on the north edge) to ring B (MAC on the south
edge). Ring A's ringlets 0 and 1 are ports 0 and 1, ring B's ringlets 0 and 1
are ports 2 and 3. This page gives what you see at the ports and registers of
the top level ``tonopah_mrb`` and of the partition ``ringlet_port``, with the
outcome wherever two requests can meet on one address or resource. It is the
reference for the testbench and the reference model.

Frame format
------------

A frame moves over a MAC client interface as 32-bit words, most significant
byte first. The header is the first five words (20 bytes).

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:0
     - destination station address, bits 47:16
   * - 1
     - 31:16
     - destination station address, bits 15:0
   * - 1
     - 15:0
     - source station address, bits 47:32
   * - 2
     - 31:0
     - source station address, bits 31:0
   * - 3
     - 31:24
     - TTL
   * - 3
     - 23
     - ringlet (RI)
   * - 3
     - 22
     - flood (FL)
   * - 3
     - 21
     - bridged (BR)
   * - 3
     - 20:6
     - reserved, carried unchanged
   * - 3
     - 5:0
     - service context (SC)
   * - 4
     - 31:16
     - frame length in bytes (LEN), header included
   * - 4
     - 15:0
     - header CRC (HEC)

HEC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1, an initial value of
0xFFFF, no bit reflection and no final inversion, computed over the 18 bytes of
words 0 to 3 and word 4 bits 31:16, most significant bit first. The CRC of the
ASCII string ``123456789`` is 0x29B1.

The bridge sets BR on every frame that it forwards, and never forwards a
received frame whose BR is set (see Forwarding).

A legal frame has 24 <= LEN <= 1600 and occupies ceil(LEN/4) words. The last
word carries LEN mod 4 valid bytes (four when the remainder is 0), left
aligned. A destination address with bit 40 set is a group address.

On the core side two 32-bit words are packed into one 64-bit word, the earlier
word in bits 63:32. A frame occupies ceil(LEN/8) 64-bit words, and an unused
low half is zero.

Frame classes are coded 0 (A), 1 (B committed), 2 (B excess) and 3 (C).

Receive checks
~~~~~~~~~~~~~~

The HEC is checked first. A frame whose HEC fails is dropped whole and counted
under header CRC, whatever its LEN. A frame that ends, or is cut off by a new
sof, before its fifth word is dropped and counted under header CRC too, because
its header cannot be checked. A frame with a good HEC and LEN outside 24 to 1600
is dropped whole and counted under length. Every other frame is passed on as
ceil(LEN/4) words. When its eof comes early, or a new sof arrives before LEN is
reached, the frame is padded with zero words to LEN, and when it runs past LEN,
the extra words are discarded. A frame whose last word by LEN lacks eof is cut,
whatever follows. A padded or cut frame is counted as received, then dropped
whole at its egress port and counted under cut or padded, so it never leaves the
bridge. Words that arrive outside a frame are discarded. The receive side takes
the length from LEN and does not check ``macN_rx_bvalid``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, asynchronous assertion, active low
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - fabric clock (50 MHz) and its reset
   * - ``rclk0`` to ``rclk3``
     - in
     - 1
     -
     - ringlet clocks, 78.125 MHz +-100 ppm, may stop at any time
   * - ``rrst0_n`` to ``rrst3_n``
     - in
     - 1
     -
     - ringlet resets
   * - ``macN_rx_valid``, ``macN_rx_sof``, ``macN_rx_eof``
     - in
     - 1
     - rclkN
     - receive word valid, first word, last word
   * - ``macN_rx_data``
     - in
     - 32
     - rclkN
     - receive data
   * - ``macN_rx_bvalid``
     - in
     - 4
     - rclkN
     - valid bytes of the word, bit 3 for bits 31:24
   * - ``macN_rx_ready``
     - out
     - 1
     - rclkN
     - the bridge takes the word
   * - ``macN_tx_valid``, ``macN_tx_sof``, ``macN_tx_eof``
     - out
     - 1
     - rclkN
     - transmit word valid, first word, last word
   * - ``macN_tx_data``
     - out
     - 32
     - rclkN
     - transmit data
   * - ``macN_tx_bvalid``
     - out
     - 4
     - rclkN
     - valid bytes of the word
   * - ``macN_tx_ready``
     - in
     - 1
     - rclkN
     - the MAC takes the word
   * - ``macN_fair_rate``
     - in
     - 16
     - rclkN
     - advertised fair rate, in 1/256 byte per core cycle
   * - ``macN_wrap``
     - in
     - 1
     - rclkN
     - the MAC's ring is wrapped
   * - ``ahb_*``
     - in/out
     -
     - hclk
     - AHB-Lite slave, 32-bit data, 32-bit address
   * - ``port_up``
     - out
     - 4
     - clk_core
     - port N carries traffic
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 25 MHz, shift mode only
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in/out
     - 20
     - scan_clk
     - chains 0 to 3 are the top's, chains 4+4N to 7+4N are port N's

A transfer on a MAC interface takes place in a cycle where valid and ready are
both high. The bridge lowers ``macN_rx_ready`` while it cannot take a word, and
keeps it low while that port's logic is in reset or the port is down. The MAC
must hold ``macN_tx_ready`` meaningful in every cycle. Once the bridge starts a
frame on ``macN_tx_*`` it sends one word in every cycle where the MAC is ready,
to the end of the frame, so the MAC never sees an underrun.

Every output toward a MAC (``macN_rx_ready``, ``macN_tx_valid``,
``macN_tx_data``, ``macN_tx_sof``, ``macN_tx_eof`` and ``macN_tx_bvalid``)
changes only on a rising edge of its ``rclkN``, also when ``core_rst_n`` or a
stop takes the port down. Only ``rrstN_n``, which the MAC shares, clears them
at once. When a port goes down, its MAC outputs fall on the fourth rising edge
of ``rclkN`` after ``port_up[N]`` falls at the latest, and a word that moves in
the meantime belongs to a frame that the MAC abandons (see Port stop and
restart).

AHB-Lite
~~~~~~~~

The slave takes 32-bit single transfers (``ahb_hsize`` = 2, word aligned) with
any ``ahb_hburst`` and ``ahb_hprot``. It holds ``ahb_hreadyout`` low while the
access crosses to the core side and back. It answers ERROR (two cycles, as
AHB-Lite requires) to a transfer of another size and to any transfer while the
core side is in reset. Unmapped addresses read 0 and ignore writes, with an
OKAY response. Likewise, writes to RO registers are ignored, WO registers read
0, and a command register ignores values other than those listed.

Register map
------------

Addresses are byte addresses on ``ahb_haddr[15:0]``. Higher address bits are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ID
     - RO
     - 0x4D52_4201
     - block identifier
   * - 0x0004
     - PORT_STATUS
     - RO
     - 0
     - bits 3:0 ``port_up``, bits 7:4 wrap state of each port, bits 9:8 ring A and ring B wrapped
   * - 0x0008
     - FLOOD_SEL
     - RW
     - 0
     - bit 0 ring A, bit 1 ring B: the ringlet from which floods are taken while that ring is wrapped
   * - 0x0010
     - REMAP_INDEX
     - RW
     - 0
     - bit 9 table, bits 8:0 set index
   * - 0x0014
     - REMAP_LO
     - RW
     - 0
     - staging register, entry bits 31:0
   * - 0x0018
     - REMAP_HI
     - RW
     - 0
     - staging register, entry bits 63:32
   * - 0x001C
     - REMAP_CMD
     - WO
     -
     - 1 writes the staging register to the entry, 2 reads the entry into it
   * - 0x0020
     - TOPO_INDEX
     - RW
     - 0
     - bit 8 ring (0 A, 1 B), bits 7:0 station number
   * - 0x0024
     - TOPO_DATA
     - RW
     - 0
     - staging register for a topology entry
   * - 0x0028
     - TOPO_CMD
     - WO
     -
     - 1 writes the staging register to the entry, 2 reads the entry into it
   * - 0x0040
     - CNT_INDEX
     - RW
     - 0
     - counter number, 7 bits
   * - 0x0044
     - CNT_CMD
     - WO
     -
     - 1 copies the counter into the snapshot, 3 copies it and clears the counter
   * - 0x0048
     - CNT_LO
     - RO
     - 0
     - snapshot bits 31:0
   * - 0x004C
     - CNT_HI
     - RO
     - 0
     - snapshot bits 39:32 in bits 7:0, bits 31:8 read 0
   * - 0x1000 + 0x1000*N + 4*W
     - port N
     - as below
     -
     - word W of port N's registers

A command register's access completes, and its AHB response is given, only
after the macro access has been made.

Remap entry (64 bits): bits 47:0 station address, bits 55:48 far-ring station
number, bit 56 preferred ringlet, bit 57 valid, bits 63:58 reserved (zero).
Table 0 is indexed by the fold H0 of the destination address and table 1 by
the fold H1::

   H0 = DA[8:0] ^ DA[17:9] ^ DA[26:18] ^ DA[35:27] ^ DA[44:36] ^ {6'b0, DA[47:45]}
   H1 = DA[47:39] ^ DA[38:30] ^ DA[29:21] ^ DA[20:12] ^ DA[11:3] ^ {DA[2:0], 6'b0}

An address hits a table when the indexed entry is valid and its station
address equals the destination address. Table 0 wins when both hit.

Topology entry (32 bits) for station S of a ring: bits 7:0 hops to S on
ringlet 0, bits 15:8 on ringlet 1, bits 23:16 on ringlet 0 while the ring is
wrapped, bits 31:24 on ringlet 1 while wrapped. A count of 0 means that S is
not reachable that way. Station 255 holds the flood TTLs of the ring in the
same layout.

Counter number {kind, port, sub}:

.. list-table::
   :header-rows: 1

   * - number
     - counts
     - bits
   * - 0x00 + 4*N + class
     - frames received on port N, by class
     - 32
   * - 0x10 + 4*N + class
     - bytes received on port N, by class
     - 40
   * - 0x20 + 4*N + class
     - frames sent on port N, by class
     - 32
   * - 0x30 + 4*N + class
     - bytes sent on port N, by class
     - 40
   * - 0x40 + 4*N + 0, 1, 2
     - frames dropped on receive at port N: header CRC, length out of range, cut or padded
     - 32
   * - 0x40 + 4*N + 3
     - frames dropped at port N's B-excess or C queue while shaped
     - 32
   * - 0x50 + 4*N + 0, 1, 2, 3
     - frames from port N dropped at the switch: egress port down, unreachable, flood not taken during a wrap, returned
     - 32

A frame is counted as received when its first word passes to the switch, also
when its port's stop then cuts it off. Numbers 0x60 to 0x7F read 0.

A counter wraps to 0 after its largest value. The snapshot holds the counter in
its low bits and 0 above them, so CNT_HI reads 0 for a 32-bit counter and
carries bits 39:32 in its bits 7:0 for a byte counter.

The table below gives the shortest time in which a counter can wrap. A ringlet
moves one word per ``rclkN`` cycle (78.133 MHz at +100 ppm). A header CRC drop
can come with every word, because a word with sof and eof is a frame that ends
before its header. Any other frame takes at least its five header words at its
source port, and an egress queue takes frames from two source ports. A byte
counter adds at most 8 bytes per core cycle (1.0 GB/s), the width of the switch
streams, also for a padded frame, which counts its full LEN.

.. list-table::
   :header-rows: 1

   * - counters
     - fastest count
     - wrap time
   * - 0x40 + 4*N + 0 (header CRC)
     - 78.13 million frames/s
     - 55.0 s
   * - 0x40 + 4*N + 3 (shaped queue)
     - 31.25 million frames/s
     - 137 s
   * - other frame and drop counters
     - 15.63 million frames/s
     - 275 s
   * - byte counters
     - 1.0 GB/s
     - 1,100 s

Software must therefore read every counter at least once every 30 s. It then
sees at most one wrap between two reads of a counter that it does not clear,
and takes the difference modulo 2^32 or 2^40.

Port registers (word W in each partition):

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - description
   * - 0x000
     - PORT_STATUS
     - RO
     - 0
     - bit 0 ``port_up``, bit 1 wrap, bits 31:16 fair rate as seen by the shaper
   * - 0x001
     - SHAPER_BURST
     - RW
     - 0x0640
     - shaper bucket size in bytes, bits 15:0
   * - 0x002
     - STOP_COUNT
     - RO
     - 0
     - stops detected since ``core_rst_n``, bits 15:0, saturating, not counting the stopped state in which ``core_rst_n`` leaves the port
   * - 0x100 + 4*C + 0
     - METER_CIR
     - RW
     - 0x0280
     - bits 15:0 committed rate of context C, in 1/256 byte per core cycle; bit 16 committed class (0 A, 1 B)
   * - 0x100 + 4*C + 1
     - METER_PIR
     - RW
     - 0x0280
     - peak rate of context C
   * - 0x100 + 4*C + 2
     - METER_CBS
     - RW
     - 0x0640
     - committed burst of context C, bytes
   * - 0x100 + 4*C + 3
     - METER_PBS
     - RW
     - 0x0640
     - peak burst of context C, bytes

Words of a context C >= ``METER_CONTEXTS`` read 0 and ignore writes. Other
unmapped words read 0. Bits that a register does not define read 0 and ignore
writes.

Metering
--------

Each context C has a committed bucket Tc and a peak bucket Tp, 24 bits in units
of 1/256 byte. Every core cycle each bucket of every context refills:
T = min(T + rate, burst * 256). A frame of length L bytes in context C is
colored against the buckets as they stand: red if Tp < 256*L; else yellow, and
Tp is reduced by 256*L, if Tc < 256*L; else green, and both are reduced.
Green gives the context's committed class (A or B committed), yellow gives B
excess and red gives C. A frame whose service context is at or above
``METER_CONTEXTS`` is class C and touches no bucket. Buckets start full after
a reset or a restart.

A configuration write to a rate or burst takes effect in the refill of the
next cycle. A bucket above a reduced burst is cut to it at that refill. A
reduction by a frame that would take a bucket below zero leaves it at zero.

A frame is compared in one cycle and charged in the refill of the next, where
a charged bucket becomes T = min(T + rate - 256*L, burst * 256), and 0 if that
is negative. The burst is the one in force in the cycle of the charge, but the
rate is the one that stood in the cycle of the compare. A rate written in the
compare cycle therefore reaches a charged bucket one refill later than it
reaches the other buckets, and that bucket keeps the difference until it is
cut to its burst. A rate written earlier is used by the charge, and one written
in the charge cycle takes effect in the refill after it, as for any bucket. A
bucket that the frame does not charge (Tc of a yellow frame, both of a red one)
takes the new rate in the cycle after the write. For example, take Tc at 6,144
with CIR 0 and CBS 1,600, and write CIR to 0xFFFF in the compare cycle of a
24-byte green frame. Tc is 0 after the charge, not 65,535, and 262,140 when a
frame is compared six cycles after the first, so a 1,100-byte frame (281,600)
is yellow.

Shaping
-------

The shaper's bucket S counts in 1/256 byte and may go negative. Every core
cycle S = min(S + fair rate, SHAPER_BURST * 256). S starts full, at
SHAPER_BURST * 256, after a reset and after each restart of the port. A B-excess or class C frame
may start only while S > 0, and 256*L is then subtracted. Class A and B
committed frames pass unshaped. The scheduler serves class A, then B
committed, then B excess and C in turn. Frames of one context that the meter
colored differently may therefore leave out of order. Frames of one class
leave in the order that they were admitted.

The shaper holds the B-excess and C queues while S <= 0 or the fair rate is 0.
When the first word of a B-excess or class C frame reaches its egress port
while the shaper holds, and the frame's queue has fewer free words than the
frame's ceil(LEN/8) or no free place for another frame, the port drops the
frame whole. It takes every word of the frame from the switch at full rate,
writes none of them, never raises ``egr_full`` for it, and counts it at
0x40 + 4*N + 3. The free words of a queue are its size (256 words for B excess,
512 for C) less the words reserved and not yet read. A frame that is waiting to
reserve its region is dropped as soon as these conditions hold. In every other
case the frame waits for its region as described under Forwarding, also at a
full fair rate under full load.

A new fair rate or wrap state at the MAC governs the shaper and the forwarding
engine within 16 core cycles, also when it changes again while the previous
change is still crossing. A change that lasts less than 3 rclk cycles may be
missed.

Forwarding
----------

For a frame received on port P of ring R, the far ring F is the other ring.
Far ring F is wrapped while either of its ports reports wrap. A port that is
down reports no wrap.

1. A frame whose BR is set has already passed this bridge. It is dropped whole
   and counted as returned at its source port, whatever its address.
2. A group address, or a miss in both remap tables, floods. A flood goes to
   the port of F with the same ringlet number as P, or the other port of F
   when that one is down. Its TTL is the flood count of the chosen ringlet in
   F's station 255 entry (the wrapped count while F is wrapped). A flood count
   of 0 makes that ringlet unusable, as in rules 4 and 5.
3. While R is wrapped a flood is taken only from R's ringlet that FLOOD_SEL
   names, or from the other ringlet while that port is down. Other floods are
   dropped and counted.
4. A hit takes the far station S from the entry and reads F's topology entry
   for S. The preferred ringlet is used when its hop count (wrapped count
   while F is wrapped) is not 0 and its port is up, else the other ringlet on
   the same terms. The TTL is that hop count.
5. A frame with no usable ringlet is dropped and counted as unreachable when
   no hop count is usable, or as egress port down otherwise.

The forwarded frame leaves with the new TTL, RI set to the chosen ringlet, FL
set for a flood and cleared for a hit, BR set, and a new HEC. Every other bit is
unchanged. No frame leaves on the ring it came from, and because BR marks every
forwarded frame, none that comes back to the bridge on the far ring is sent to
its source ring, whatever the wrap state was when its TTL was chosen.

Software writes the wrapped flood counts of station 255 to cover the whole
wrapped loop, up to 2*(stations-1) hops and at most 255. A wrapped flood then
reaches the stations on both sides of the break and passes the bridge's own MAC
on the far ring as transit traffic. The copy that the bridge's port on that
ring receives carries BR, and is dropped and counted as returned.

A frame whose lane at its egress port is full waits at the switch and holds
back the frames behind it from the same source port, including frames for the
other egress port. It is dropped at the switch only when its egress port is
down, and at the egress port only by the shaping rule of Shaping.

Port stop and restart
---------------------

A port is stopped when its ringlet clock has shown no rising edge for 8 core
cycles, and ``port_up`` then falls within 24 core cycles of the last edge. A
frame in progress from or to a stopped port is aborted, and no part of it is
delivered to another port. Frames queued for a stopped port are discarded and
are not counted as dropped, and a frame that the port was sending to its MAC
ends there without eof. Configuration survives a stop. A port whose clock
returns raises ``port_up`` and takes a new frame within 300 core cycles of the
first returning edge. It keeps ``port_up`` low for at least 8 rising edges of
its ``rclk`` after the first returning edge, and a stop shorter than the 8-cycle
threshold never lowers ``port_up``.

The MAC must follow these rules:

* It synchronizes ``port_up[N]`` into its ``rclkN`` domain with two flops.
* When it samples ``port_up[N]`` low, it abandons its current frame in both
  directions. It sends no further word of a receive frame that it had started
  and starts its next receive frame with sof. It discards a transmit frame that
  it was taking without eof.
* After a stop below the threshold it simply continues its frames.

The receive side discards every word that comes without a frame in progress
(no sof since the last eof or reset) and counts nothing for it, so a MAC that
resumes a frame without abandoning it cannot corrupt a later frame.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when it is asserted alone
   * - ``core_rst_n``
     - 200 ns
     - every port goes down and the core side returns to its reset state, configuration included, and every remap and topology entry is cleared, which takes 512 core cycles, during which table commands and lookups wait; each ringlet side enters reset on an edge of its own clock and stays there until its port restarts; the AHB side sees the reset from the second ``hclk`` edge, and transfers meanwhile end with ERROR
   * - ``hresetn``
     - 100 ns
     - ``ahb_hreadyout`` goes high and ``ahb_hresp`` to OKAY at once, and the rest of the AHB side resets on the second ``hclk`` edge; an access that the register decode has already taken completes (a write takes effect, read data is dropped); an access in its data phase is made whole, with the address and data that the bus carried before ``hresetn`` fell, or not at all, and no access is made that the master did not issue
   * - ``rrstN_n``
     - 200 ns
     - port N's MAC outputs clear at once and the rest of its ringlet side on the second ``rclkN`` edge; port N goes through a stop and a restart; frames of other ports are untouched

No interface accepts a transfer while the logic behind it is in reset.

``hresetn`` and ``rrstN_n`` reach the AHB state machine and the header check
through two-flop synchronizers, which take two or three edges of their clock.
A frame status or a header drop that the header check decides from a word taken
at the ``rclkN`` edge at which ``rrstN_n`` falls, or later, is cancelled, and
the frame's words are discarded at the stop. One decided from the words before
is delivered or counted, unless the reset reaches the header check first. A
word that the MAC changes as it enters reset therefore reaches no port's ring,
whatever an edge samples of it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - REMAP_CMD or TOPO_CMD write and a lookup on the same entry in one cycle
     - the lookup sees the old entry or the new one, never a mix; the order is free
   * - counter snapshot-and-clear and an increment in one cycle
     - the snapshot holds the old value and the counter holds the increment
   * - meter configuration write and a refill or coloring in one cycle
     - that cycle uses the old setting, and so does the charge of a frame compared in that cycle for its rate (see Metering)
   * - fair-rate or wrap change and a frame in flight
     - a frame already started or already forwarded is not affected
   * - two lanes into one class queue
     - regions are reserved in the order in which the frames began to wait, that is, in which their first words reached the head of their lane's buffer; once a lane's frame waits for a queue, no later frame of the other lane reserves space in it; if both begin in one cycle lane 0 is first

Partition ports
---------------

The four copies of ``ringlet_port`` are identical. Everything that differs
between them comes from the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``, ``core_rst_n``
     - in
     - 1
     -
     - core clock (scan_clk in shift mode) and core reset
   * - ``rclk``, ``rrst_n``
     - in
     - 1
     -
     - ringlet clock and reset
   * - ``mac_rx_*``, ``mac_tx_*``, ``mac_fair_rate``, ``mac_wrap``
     - in/out
     -
     - rclk
     - as ``macN_*`` at the top
   * - ``port_up``
     - out
     - 1
     - clk_core
     - the port carries traffic
   * - ``port_wrap``
     - out
     - 1
     - clk_core
     - the MAC's wrap state, synchronized
   * - ``ing_valid``, ``ing_sof``, ``ing_eof``, ``ing_abort``
     - out
     - 1
     - clk_core
     - switch-facing receive stream, one 64-bit word per valid cycle
   * - ``ing_data``
     - out
     - 64
     - clk_core
     - packed frame words
   * - ``ing_class``, ``ing_len``
     - out
     - 2, 11
     - clk_core
     - class and LEN of the frame, valid with ``ing_sof``
   * - ``ing_stall``
     - in
     - 1
     - clk_core
     - the top can take no more words
   * - ``egr_valid``, ``egr_lane``, ``egr_sof``, ``egr_eof``, ``egr_abort``
     - in
     - 1
     - clk_core
     - switch-facing transmit stream, one 64-bit word per valid cycle
   * - ``egr_data``
     - in
     - 64
     - clk_core
     - packed frame words, header as received
   * - ``egr_class``, ``egr_len``, ``egr_ttl``, ``egr_ringlet``
     - in
     - 2, 11, 8, 1
     - clk_core
     - class, LEN, new TTL and new RI of the frame, valid with ``egr_sof``
   * - ``egr_flood``
     - in
     - 1
     - clk_core
     - new FL, valid with ``egr_sof``
   * - ``egr_full``
     - out
     - 2
     - clk_core
     - lane 0 or 1 can take no more words
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - clk_core
     - configuration request and its direction
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 10, 32
     - clk_core
     - word address and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - clk_core
     - request done, read data valid with ``cfg_ack``
   * - ``evt_rx_valid``, ``evt_rx_class``, ``evt_rx_len``
     - out
     - 1, 2, 11
     - clk_core
     - a frame was passed to the switch
   * - ``evt_tx_valid``, ``evt_tx_class``, ``evt_tx_len``
     - out
     - 1, 2, 11
     - clk_core
     - a frame was started toward the MAC
   * - ``evt_drop``
     - out
     - 4
     - clk_core
     - one-cycle pulses: bit 0 header CRC, bit 1 length, bit 2 cut or padded, bit 3 dropped at the B-excess or C queue while shaped
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in/out
     - 4
     - clk_core
     - the partition's four chains

Switch streams. Every ``ing_*`` and ``egr_*`` signal is driven from a
register and sampled into a register on both sides. The partition sends no
``ing`` word in a cycle that follows a cycle in which it sampled ``ing_stall``
high, and the top raises ``ing_stall`` while it has room for 4 words or fewer.
The top sends no word on lane L in a cycle that follows a cycle in which it
sampled ``egr_full[L]`` high, and the partition raises ``egr_full[L]`` while it
has room for 4 words or fewer on that lane. A frame on a lane is a word with
sof, the rest of its ceil(LEN/8) words, and eof on the last. A word with
``ing_eof`` and ``ing_abort`` (or ``egr_eof`` and ``egr_abort``) ends the frame
as bad, and may come early, in place of the rest of the frame. Lane L of port
N's egress carries frames from the port of the other ring with ringlet number
L.

Receive fill. While ``ing_stall`` holds the ingress, the partition goes on
taking MAC words until every store on its receive path is full, and only then
lowers ``mac_rx_ready``. Take one frame that arrives at one word per ``rclk``
cycle into an empty receive path and is longer than the count below. The MAC
words of that frame taken before the first ``rclk`` edge at which the MAC sees
``mac_rx_ready`` low are exactly::

   278 + 2 * (ing words of the frame sent)

This holds whether ``ing_stall`` rises before the frame's first word or during
the frame. Each ``ing`` word carries two MAC words, and the ``ing`` words sent
include those that leave after ``ing_stall`` rises and before the partition
samples it. The 278 words are those held in the partition when
``mac_rx_ready`` falls:

.. list-table::
   :header-rows: 1

   * - store
     - MAC words
     - reason
   * - receive FIFO
     - 256
     - its depth, because the writer stops only at a free count of 0
   * - receive FIFO read side
     - 4
     - the read side fetches words from the SRAM ahead of the ingress into four
       registers, and a fetched word no longer counts against the FIFO
   * - ingress queue toward the switch
     - 8
     - four 64-bit words
   * - hold queue
     - 8
     - its depth (Tonopah-MRB plan, Receive FIFO ready margin)
   * - skid buffer
     - 2
     - ``mac_rx_ready`` falls as the second entry fills, and the word taken in
       that cycle is the last
   * - total
     - 278
     -

The ingress adds nothing else. Its queue fills only with the second word of a
pair, so the register for the upper word is empty when it stops reading, and
its output register holds only a word that has already been sent. The count
does not depend on the phase between ``rclk`` and ``clk_core``. The writer sees
the read pointer up to 3 ``rclk`` cycles late, but the ingress makes its last
read about 250 ``rclk`` cycles before the writer finds the FIFO full, because
the FIFO is almost empty when the ingress stops. Note that the figure is for one
long frame. A frame that ends in the ingress queue after an odd number of words
leaves half of an entry empty, and a full status FIFO stops the path earlier.

Switch fill. A frame that cannot enter its class queue at egress port E waits
at the switch, and you see the receive path of its source port S fill behind
it. Hold ``macE_tx_ready`` low until E's queue for the frame's class has no
free place for another frame, and let no word reach E on its other lane
meanwhile. Then take one frame from S that arrives at one word per ``rclkS``
cycle, with nothing of S's earlier frames left in the partition or the switch.
The switch takes 13 of its 64-bit words before it raises ``ing_stall`` toward
S:

.. list-table::
   :header-rows: 1

   * - store
     - 64-bit words
     - reason
   * - lane store of E
     - 5
     - ``egr_full`` rises with 2 words held, and 3 more are already on their
       way, because the top sends a word in every cycle until it samples the
       flag
   * - switch buffer of S
     - 8
     - ``ing_stall`` rises when the buffer holds 8 words, counting its input
       register
   * - total
     - 13
     -

The top sends in every cycle because the switch buffer already holds several
words of the frame when its lookup ends. A frame of exactly 13 words (97 to
104 bytes) therefore leaves ``ing_stall`` high with no word of it in S. Send a
frame of more than 1,112 bytes after it, at once or later. The MAC words of
that second frame taken before the first ``rclkS`` edge at which the MAC sees
``macS_rx_ready`` low are exactly 278, the Receive fill count for a stall
raised before the frame. The two frames take ceil(LEN/4) + 278 MAC words in
all, with LEN that of the first, so 304 for a 104-byte first frame. A second
frame that follows at once still finds the stall, because its first words stay
in the partition until its header has been checked and its class is known.

A frame of more than 13 words may put a 14th word into the switch, when the
ingress sends that word within 3 core cycles of the 13th, and which of the two
happens depends on the phase between ``rclkS`` and ``clk_core``. Sent alone
into the waiting path, a 1,600-byte frame is therefore counted as Receive fill
gives with 13 or 14 ``ing`` words sent, that is 304 or 306 MAC words, and
either count is correct.

Configuration bus. The top issues a request with a one-cycle ``cfg_valid`` and
issues no other request to that partition before its ``cfg_ack``. The
partition answers every request with one ``cfg_ack`` pulse within 8 cycles,
also while the port is down. Configuration registers sit on the partition's
ungated clock and keep their values through a stop.

Counter events. Each ``evt_*`` pulse lasts one core cycle and stands for one
frame.
