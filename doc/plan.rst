Tonopah-MRB specification
=========================

Tonopah-MRB is the ring-to-ring bridge of the RPR aggregation node. It joins
two dual-ring metro networks, ring A with its MAC along the north edge of the
block and ring B with its MAC along the south edge, and passes frames between
them at the full 2.5 Gb/s of each of the four ringlets, in both directions at
once. A frame received on one ring always leaves on the other ring, and every
forwarded frame carries the bridged mark, so no frame returns to its source
ring.

This page describes how the block does that, with its sizes, margins, clocking
and floorplan. What you see at the ports and registers, including the frame
format, is specified in the Tonopah-MRB interface, and this page refers to its
sections by title.

Structure
---------

The block is built at two levels. Four copies of one hardened partition,
``ringlet_port``, each face one MAC ringlet. The top level ``tonopah_mrb``
holds the four copies, the remap and topology tables, the forwarding engine,
the four-port switch, the per-class counters and the AHB-Lite register port.

.. list-table::
   :header-rows: 1

   * - instance
     - ring
     - ringlet
     - position
     - orientation
   * - ``u_port0``
     - A
     - 0
     - north-west
     - R0
   * - ``u_port1``
     - A
     - 1
     - north-east
     - MY
   * - ``u_port2``
     - B
     - 0
     - south-west
     - MX
   * - ``u_port3``
     - B
     - 1
     - south-east
     - R180

The partition is instantiated with no parameter override, so the four copies
are identical, and anything that differs between them comes from the top. Its
one sizing parameter is ``METER_CONTEXTS``, the number of meter contexts, which
may lie between 8 and 36. It is set once, at the first synthesis (see Area and
utilization).

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock
     - 125 MHz at the slow corner (1.08 V, 125 C), hold also at the fast corner
   * - throughput
     - 10 Gb/s in each direction, the four ports at once
   * - isolation
     - ``port_up`` low within 24 core cycles of a ringlet clock's last edge
   * - restart
     - a new frame accepted within 300 core cycles of the clock's first returning edge
   * - fair rate and wrap state
     - in force at the shaper and the forwarding engine within 16 core cycles
   * - frame errors
     - none between running ports while the ringlet clocks stop and restart in turn
   * - size
     - about 128,000 cells and 24 SRAMs as placed, die at most 7.0 mm2 at 4:1
   * - static IR drop
     - 3% per rail

The clock, port and latency targets are given under Clocking.

Data rates
----------

Each ringlet moves one 32-bit word per rclk cycle (78.125 MHz), which is
2.5 Gb/s. The core side of a port moves 32 bits per core cycle, 1.6 times the
ringlet rate, and the switch moves 64 bits per core cycle, 3.2 times the
ringlet rate. The headroom pays for the work done once per frame.

A minimum frame of 24 bytes is six ringlet words and lasts 9.6 core cycles on
the ring. The receive side reads those six words in six core cycles and the
transmit side writes them in six, so each side may spend at most 3 core cycles
per frame on work that does not overlap the data, such as a scheduling decision
or an SRAM read latency. Any longer per-frame work must overlap the previous
frame. The switch carries the same frame as three 64-bit words, and the
forwarding engine, which the four ports share, has 9.6 cycles for at most four
lookups.

Receive path
------------

Header check
~~~~~~~~~~~~

On rclk the header check takes words from the MAC receive interface into a
two-entry skid buffer. ``mac_rx_ready`` is a register, so one word can arrive
in the cycle after the check decides to stop, and the second entry takes it.
The first five words of a frame wait in a hold queue of eight words while their
HEC is computed, 32 bits per cycle. A frame that fails a check of Tonopah-MRB
interface, Receive checks, is dropped there whole and counted. A frame that
passes is written to the receive FIFO as ceil(LEN/4) words, padded or cut as
that section describes, and a padded or cut frame is marked bad.

Receive FIFO and status FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive FIFO (two-port SRAM, 256x32) is written on rclk and read on
clk_core. Its Gray-coded pointers cross through two-flop synchronizers. It
carries no start or end flags, so both sides find the end of a frame from its
LEN. A status FIFO of eight flop entries, also with Gray pointers, carries one
bit per frame (good or bad) and is written with the frame's last word. The path
is cut-through, because a 1,600-byte frame does not fit in the FIFO's 1,024
bytes.

Ingress
~~~~~~~

On the gated clk_core the ingress unit reads at most one word per cycle, packs
pairs of words into 64-bit words, and passes LEN and the service context to the
meter. It holds the header until the meter returns the class and then sends the
frame to the switch, with class and LEN on the first word. At the last word it
waits for the frame's status bit and ends a bad frame with ``ing_abort``.

Meter
~~~~~

The meter holds ``METER_CONTEXTS`` two-rate three-color meters with the
buckets, rates, bursts and coloring rule of Tonopah-MRB interface, Metering.
Both buckets of every context refill in every core cycle, so each context has
two 24-bit refill adders, and these adders set the size of the partition.

A frame is colored in two cycles. In the first, its length and context are
registered and 256*L is compared with both buckets of the context. In the
second, the color is known and the deduction is folded into that cycle's
refill, so a charged bucket becomes min(T + rate - 256*L, burst*256). Frames
reach the meter at least six core cycles apart, because a minimum frame is six
words and the ingress reads one per cycle. One coloring therefore ends before
the next begins, and no bypass is needed.

A charged bucket is held at zero rather than taken below it. This can only
matter when a configuration write lowers a burst between the compare and the
deduction, and without the floor the 24-bit bucket would wrap to a large value
(finding R14 of the Tonopah-MRB design review). Buckets reset to their largest
value, and the first refill cuts them to the burst, so they start full after a
reset or a restart without loading a variable value at reset.

Top level
---------

Forwarding engine
~~~~~~~~~~~~~~~~~

The engine serves the four ingress ports in turn, one lookup per cycle. It
folds the destination address of a frame's first 64-bit word into the set
indexes H0 and H1 of the two remap tables (single-port SRAM, 512x64 each). A
hit gives the far-ring station number, an 8-bit index into the far ring's
topology and wrap table (single-port SRAM, 256x32, one per ring), whose entry
gives the hop counts to that station on each ringlet, normal and wrapped. The
engine then applies the far ring's wrap state and the ``port_up`` of the
candidate ports and decides the egress port, TTL, ringlet and flood flag, or a
drop with its cause, by the rules of Tonopah-MRB interface, Forwarding. The
hash, both SRAM reads, the compare and the decision are pipelined over about
seven cycles, and a port waits at most three cycles for its turn, so a lookup
is decided within 15 cycles of a frame's first word (scan, the word with the
bridged mark, request, arbitration, seven engine stages and the slot write). The request
leaves the switch input buffer with the frame's second 64-bit word, which holds
header word 3 and its bridged mark (BR), one or two cycles after the first.

The bridged mark keeps frames off their source ring. The TTL of every forwarded
frame is a hop count from the far ring's table, chosen under the wrap state of
the moment, so a frame that is already queued or on the ring when the far ring
wraps can still come back to the bridge on the other ringlet. The rewrite sets
BR in every forwarded frame, and the engine drops every received frame whose BR
is set, whatever its address or TTL, and counts it as returned (finding R21).
While the far ring is wrapped, the wrapped flood counts cover the whole wrapped
loop, so a flood reaches the stations on both sides of the break and its copy
that comes back into the bridge is dropped by its mark (finding R23). While the
source ring is wrapped, a flood can reach the bridge on both of its ringlets,
so floods are taken only from the ringlet that FLOOD_SEL names, or from the
other one while that port is down.

You write a table entry through a staging register, and the entry's macro is
written in one cycle between lookups, so a lookup sees the old entry or the new
one, not a mix.

Switch
~~~~~~

Each ingress port has a buffer of 12 64-bit words at the switch, which holds a
frame while its lookup runs. The switch then streams the frame to its egress
port on the lane whose number is the source port's ringlet. An egress port takes
one frame from each of its two lanes at once and alternates between them word
by word, one word per cycle in all. A source therefore gets at least 4 Gb/s into
a busy egress port, more than its ringlet delivers, and one slow frame does not
hold an egress port for its whole wire time. Ring A ports connect only to ring
B ports and the reverse.

A frame waits at the switch, holding back its source port, while its lane at
the egress port is full. It is dropped whole at the switch, and counted, only
when its egress port is down or its BR is set. A shaped frame that its egress
port refuses is taken from the lane at full rate, so it does not hold back its
source (see Class queues and admission). When a source port goes down in the
middle of a frame, the switch ends the frame on its lane with an abort.

Counters
~~~~~~~~

The counters of Tonopah-MRB interface, Register map, are flop counters at the
switch centre, beside the partitions' event pins. All 96 numbers from 0x00 to
0x5F are counters. The 64 frame and drop counters are 32 bits wide and share one
adder as they pass it in turn, and the 32 byte counters are 40 bits wide and
share another. Each counter's events collect in a short pending count between
two visits. A frame event adds 1 to a frame counter and LEN to a byte counter.
You read a counter through the snapshot that CNT_CMD loads, and you must read
each counter at least every 30 s, because the fastest wraps after 55 s.

Register port and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave sits at the west end on hclk. It passes each access to
clk_core with a request toggle that holds the address, direction and data, and
takes the answer back with an acknowledge toggle that holds the read data and
response. ``ahb_hreadyout`` stays low meanwhile.

The request toggle and the fields it holds are cleared only with the core reset
as seen on hclk, never by hresetn. After hresetn the slave takes no transfer
until its synchronized acknowledge equals its request. Either reset alone
therefore leaves the two toggles equal, and neither side can take a stale toggle
for a new access (finding R15).

The register decode on clk_core drives one configuration bus along the spine to
the switch centre, where it is registered and split into the four partitions'
``cfg_*`` ports. One AHB access is handled at a time, so one shared bus serves
all four partitions. It needs about 80 wires along the spine, against about 310
for four separate buses (finding R18).

Transmit path
-------------

Class queues and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition holds its class queues in three single-port SRAMs. Queue A is a
256x64 macro. One 512x64 macro holds two rings of 256 words for class B, one
for committed and one for excess frames, so that the shaper can hold excess
frames without holding committed ones. Queue C is the other 512x64 macro, one
ring of 512 words.

When the first word of a frame arrives on a lane, the egress unit reserves a
region of ceil(LEN/8) words at the tail of its class queue and one of the
queue's four descriptors. A frame frees its descriptor when the scheduler starts
it, and its words as they are read. Regions are reserved in the order in which
frames began to wait, lane 0 first when both begin in one cycle. A register per
lane records that its frame waited in the previous cycle, and one more records
which lane began first, so a frame that waits for a full descriptor ring is
never overtaken by a later frame of the other lane (finding R24). The lane then
writes its frame word by word into its region as space frees. A word may be
written once it no longer overlaps unread data, and the unread words of the
frame being sent count as space that frees as they are read. Each lane has its
own input buffer, so a lane that waits for space does not hold the other. A lane
raises ``egr_full`` while it has room for 4 words or fewer, and the switch then
holds the frame.

Toward the scheduler the queues are store-and-forward. A frame becomes visible
only when its last word is written.

While the shaper holds the B-excess and C queues, a frame for one of them that
cannot reserve its whole region at once would wait at the lane for as long as
the shaper holds, and its source port would stop for every other class and port
(finding R22). The egress unit therefore refuses such a frame: when the shaper
holds, and the queue has no free descriptor or fewer free words than the
frame's region, the lane discards the frame at one word per cycle without
writing the queue and pulses ``evt_drop`` bit 3. The free words of each of the
two rings are kept in a register, net of the reservation made in the same
cycle, so the figure is at most a cycle's reads low and never too high. At most
one lane is refused in a cycle, so each refusal makes its own pulse. A frame
whose region fits is reserved as usual and is written at once.

Rollback
~~~~~~~~

A frame that ends with an abort, early or at its last word, keeps its region.
The scheduler skips that region and frees it without sending anything, and the
frames before and after it are not touched.

Scheduler and shaper
~~~~~~~~~~~~~~~~~~~~

The scheduler serves queue A first, then B committed, then B excess and C in
turn. The shaper holds B excess and C to the MAC's advertised fair rate with
the token bucket of Tonopah-MRB interface, Shaping, refilled every core cycle.
It reports the queues as held while its bucket is at or below zero or the fair
rate is zero. Class A and B committed frames pass unshaped. Frames of one class
leave in the order of admission.

Header rewrite and transmit FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rewrite unit reads the frame's 64-bit words with two cycles of latency and
splits each into two 32-bit words. The lane has already written the new TTL,
RI, FL and a set BR into word 3 as it queued the frame. The rewrite computes
the new HEC over the rewritten header and writes it into word 4, and
writes ceil(LEN/4) words into the transmit FIFO (two-port SRAM, 256x32, written
on clk_core and read on rclk). Transmit reads have priority over lane writes at
the queue's SRAM port, so a frame that has started is read without a pause.

MAC transmit
~~~~~~~~~~~~

On rclk the transmit unit reads LEN from word 4 of the frame at the head of the
transmit FIFO. It starts the frame toward the MAC only when the frame cannot
underrun, that is when at least 5 words are present and either the whole frame
or at least 32 words are in the FIFO. Once started, it sends one word in every
cycle in which the MAC is ready, with sof on the first word, and eof and the
byte-valid flags on the last.

Sizes and margins
-----------------

Receive FIFO ready margin
~~~~~~~~~~~~~~~~~~~~~~~~~

The write side sees the read pointer through a two-flop synchronizer, so space
freed by a core-side read reaches the writer up to 3 rclk cycles (38.4 ns)
later. The free count that the writer sees can only be smaller than the truth,
so the FIFO cannot overflow, and the lag costs at most 5 words of depth, the
most that the core side reads in 38.4 ns. When the FIFO takes no word, the hold
queue fills, then the skid buffer, and ``mac_rx_ready`` falls as the skid
buffer reaches two words. The word accepted in the cycle in which the register
falls goes into the second entry.

The status FIFO needs one or two of its eight entries at full rate, because the
ingress reads a frame's last word within a few cycles of its writing. The other
entries cover frames that complete while the switch holds the ingress back. A
full status FIFO stops the last word of the next frame, and the ready chain
above then holds the MAC.

Switch input buffer
~~~~~~~~~~~~~~~~~~~

The top raises ``ing_stall`` while its buffer has room for 4 words or fewer,
counting the word in its input register. Three words can still come after the
stall is raised: the one on the wires, the one that the partition launches
before it samples the stall, and the one launched in the cycle of sampling. The
fourth place is spare. While a lookup runs, for up to 15 cycles, the
ingress delivers at most one 64-bit word per two core cycles, so back-to-back
24-byte frames count up to 8 words with the input register. The 12 words hold
them and the words in flight, and a source that catches up from a backlog at
full core rate stalls for at most a few cycles. Three lookups of one port can
then overlap, about one decision every 5 cycles, where back-to-back 24-byte
frames need one every 9.6.

Queue sizes
~~~~~~~~~~~

The largest frame, 1,600 bytes, takes 200 words of a queue. In the workload a
port receives back-to-back 1,600-byte class A frames at 2.5 Gb/s, one 64-bit
word per 25.6 ns, and sends them at the same rate. When frame n+1 starts to
arrive, frame n has just become visible and fills 200 of queue A's 256 words.
Because frame n's unread words count as space, the first 56 words of frame n+1
can be written at once, and each later word waits only for one word of frame n
to be read. Reading runs at least as fast as writing, because the MAC takes one
word per rclk cycle and the rewrite reads ahead into the transmit FIFO at up to
1.6 times that rate, so frame n+1 does not wait. It becomes visible as the last
word of frame n leaves the SRAM, while the transmit FIFO still holds up to 256
words (3.3 us of wire time) of frame n, and so it follows frame n on the wire
without a gap. A store-and-forward queue of 256 words without this rule would
drop every second frame (finding R1). Each ring of queue B and queue C has the
same headroom or more.

Transmit start threshold
~~~~~~~~~~~~~~~~~~~~~~~~

Once a frame has started, the rewrite unit writes one word per core cycle into
the transmit FIFO, 1.6 times the rate at which the MAC drains it, and it does
not pause within a frame. The MAC side sees the write pointer up to 3 rclk
cycles late, which a threshold of 5 words would cover alone. The threshold of
32 words, 409.6 ns of wire time, covers it and also lets the writer fall up to
about 44 core cycles behind over a frame before an underrun, which gives margin
for the first words of the rewrite pipeline.

The threshold is also small enough for back-to-back frames. The writer needs
about W + 3 core cycles for a frame of W words and the MAC needs 1.6*W, which
is more for every frame, since a frame has at least 6 words. The writer therefore runs ahead, and the
next frame meets the start rule before the current one ends.

Port stop and restart
---------------------

Each partition's clk_core pin feeds a small always-on group (port controller,
stop detector, reset synchronizers, configuration registers and output clamps)
and, through one clock gate at the partition's clock root, the rest of the core
side, which is called the datapath here. The stop detector watches a toggle
flop that changes on every rising edge of rclk. The toggle is reset only by
``rrst_n``, through its own rclk reset synchronizer, and never by the
controller, because the controller can see the clock return only through it
(finding R6).

Detection
~~~~~~~~~

On clk_core the toggle passes a two-flop synchronizer and a change detector. An
rclk period is 1.6 core cycles, so a running clock shows changes 1 or 2 cycles
apart, and at most 3 apart when a sample resolves late. The port is declared
stopped after 8 core cycles without a change, more than twice the longest gap
of a running clock.

Stop sequence
~~~~~~~~~~~~~

In the cycle after a stop is declared, the controller lowers ``port_up`` and
its two reset requests, one for the datapath and one for the ringlet side
(``rclk_run``). The datapath reset asserts at once through its synchronizer and
clamps the switch-facing outputs (``ing_valid`` and ``evt_*`` low, ``egr_full``
high). The clock gate closes a cycle later, so the datapath sees one edge in
reset. Once a stop has been declared, the whole sequence runs, even if the
clock returns at once.

The ringlet side takes its request through a two-flop synchronizer on rclk, on
its own edges. It does so within 3 rclk edges when the clock is running (a stop
caused by ``rrst_n``, or a clock that returns as the stop is declared), and
otherwise within 3 edges of the clock's return, before the controller can
restart. The synchronized request asserts the ringlet resets just after an
rclk edge, and the MAC-facing outputs clear on the next edge, so they never
change between edges (finding R25). The core side is always reset first, so
the receive FIFO's reader never sees the write pointer jump (finding R7). The
transmit FIFO's reader on rclk can see the write pointer return to 0 one edge
before its own reset, but a word needs two more edges from the FIFO to the MAC
transmit output register, which is cleared by then.

Restart sequence
~~~~~~~~~~~~~~~~

The stopped controller counts toggle changes only after a dwell of 5 cycles,
one more than the toggle's path through its synchronizer and detector, so that
each change it counts comes from an rclk edge after ``rclk_run`` fell. On the
third such change the request has passed the ringlet side's synchronizer, and
the ringlet side is in reset. Counting three changes also ignores a single
stray edge. The controller then opens the clock gate and holds the datapath in
reset, clocked, for 32 cycles. It releases the datapath reset through its
clk_core reset synchronizer and, one cycle after the datapath leaves reset,
raises ``port_up`` and releases ``rclk_run``. The ringlet side leaves reset at
most 5 rclk edges later (3 through the request synchronizer and 2 through its
reset synchronizer), and ``mac_rx_ready`` rises one edge after that, so it
stays low while the port is down. A stop declared during the restart returns
the controller to the stopped state. Configuration survives a stop, and
STOP_COUNT counts each stop.

The fixed wait keeps ``port_up`` low for at least 35 cycles, so the top sees
every stop. After a stop it is low for at least 42 cycles (26 rclk edges) from
the clock's first returning edge, more than the 8 edges that a MAC needs to see
it low through its two flops and abandon its frames (finding R26). A stop below
the 8-cycle threshold never reaches the controller, and the MAC continues its
frames.

The fair-rate crossing restarts with the ringlet side, so the shaper reads a
fair rate of 0 and the top a wrap state of 0 for up to 17 cycles after
``port_up`` rises (5 rclk edges out of reset, 3 to the first copy and 4 core
cycles to the capture, 134.4 ns). The queues are empty then, so the shaper
refuses no frame in that time.

Worst case
~~~~~~~~~~

The counts below are the worst cases of the sequence, in core cycles, taking
the top's ``port_up`` output straight from the partition's register.

.. list-table::
   :header-rows: 1

   * - isolation, from the clock's last edge
     - cycles
   * - toggle change at the synchronizer output
     - 3
   * - change detector
     - 1
   * - cycles without a change
     - 8
   * - stop decision
     - 1
   * - ``port_up`` register
     - 1
   * - total, against 24
     - 14

.. list-table::
   :header-rows: 1

   * - restart, from the clock's first returning edge
     - cycles
   * - stop declared although the clock has returned, because its first change is still in the detector
     - 5
   * - dwell, in which changes are not counted
     - 5
   * - three changes counted, each at most 3 cycles after the last
     - 9
   * - fixed wait, datapath in reset and clocked
     - 32
   * - datapath reset released through its synchronizer
     - 2
   * - ``port_up`` and ``rclk_run`` registers
     - 1
   * - ``rclk_run`` through the rclk synchronizer (3 rclk cycles), ringlet reset through its synchronizer (2), ``mac_rx_ready`` register and first transfer (1 each), 89.6 ns
     - 12
   * - total, against 300
     - 66

After a long stop the first two rows fall away and the three changes take at
most 9 cycles from the first returning edge, so the restart takes at most 56
cycles.

When ``rrst_n`` alone is asserted, it holds the toggle, so the stop is declared
within 12 core cycles of the assertion. The restart begins when ``rrst_n`` has
risen and the toggle's synchronizer has released it, 2 rclk cycles later.

Crossings
---------

Fair rate and wrap state
~~~~~~~~~~~~~~~~~~~~~~~~

A new fair rate or wrap state must be in force at the shaper and the
forwarding engine within 16 core cycles (128 ns), also when it changes again
while the previous change is still crossing. A four-phase handshake does not
fit. One full handshake passes four synchronizers, two on each clock, and with
a register after each it takes up to 4 core cycles on each core-side leg and up
to 4 rclk cycles on each rclk-side leg, 8 * 8.0 + 8 * 12.8 = 166.4 ns. A change
that arrives just after a transfer has started waits for that handshake to end
and then needs its own request leg, 2 rclk cycles and 4 core cycles (57.6 ns).
That gives 224 ns, 28 core cycles. A two-phase handshake still needs about 18.

The crossing samples instead. On rclk the MAC's fair rate and wrap bit are
registered every cycle. Every third rclk cycle a free-running count copies the
registered values into a hold register and flips a toggle. On clk_core the
toggle passes a two-flop synchronizer, and each change captures the hold
register into the core-side register that the shaper and ``port_wrap`` use.

The hold register is stable for 3 rclk cycles, 38.4 ns. The capture comes at
least 2 core cycles (16 ns) after the toggle flips, when the hold register has
settled, and at most 4 core cycles (32 ns) after, before the hold register
changes again. The scheme rests on the fixed ratio of the two clocks, so a third
synchronizer stage or a faster rclk would break it. The 6.4 ns between 32 and
38.4 ns must cover the difference in delay between the toggle path and the hold
register paths and the clock skew on both sides. The constraints bound both
kinds of path to 4.0 ns, which leaves 6.4 - 4.0 - 0.5 - 0.7 = 1.2 ns. An
assertion in the RTL checks on clk_core that the hold register did not change
in the cycle in which it was captured.

.. list-table::
   :header-rows: 1

   * - step, worst case
     - time
   * - input register takes the MAC's new value
     - 1 rclk cycle, 12.8 ns
   * - next copy into the hold register
     - 3 rclk cycles, 38.4 ns
   * - toggle synchronizer and capture
     - 4 core cycles, 32 ns
   * - top's ``port_wrap`` register and ring wrap register, before the next lookup
     - 2 core cycles, 16 ns
   * - total, against 128 ns
     - 99.2 ns, 13 core cycles

The shaper uses the captured rate in its next refill and is one cycle inside
this bound. The margin allows at most three more registers on the path. A
change during a change in flight is sampled at the next copy and meets the same
bound, and a value that lasts less than 3 rclk cycles may be missed.

Other crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - clocks
     - scheme
   * - receive and transmit FIFOs
     - rclk and clk_core
     - Gray pointers through two-flop synchronizers
   * - status FIFO
     - rclk to clk_core
     - eight flop entries with Gray pointers
   * - receive drop events
     - rclk to clk_core
     - a Gray-coded count for each cause, differenced on clk_core, so that drops in consecutive rclk cycles are all counted (finding R17)
   * - stop detector
     - rclk to clk_core
     - toggle through a two-flop synchronizer
   * - ringlet reset request (``rclk_run``)
     - clk_core to rclk
     - two-flop synchronizer, whose output drives the rclk reset synchronizers
   * - AHB access
     - hclk and clk_core
     - request and acknowledge toggles with held fields
   * - core reset state
     - clk_core to hclk
     - reset synchronizer on hclk, asserted at once
   * - ``hresetn`` into the register decode
     - pin to clk_core
     - two-flop synchronizer, bounded to 4.0 ns from the pin (Resets)
   * - reset inputs and the controller's datapath reset
     - any
     - reset synchronizer of the receiving clock

Every crossing path is bounded by a maximum delay, not cut by a false path, and
the constraints give the reason for each.

Resets
------

The resets are ``core_rst_n``, ``hresetn`` and ``rrst0_n`` to ``rrst3_n``, all
active low, and each may assert asynchronously. Each is synchronized to its own
clock beside each group of registers that it serves, so no synchronized reset
runs the length of the die. A reset never changes, between clock edges, what a
register of another reset samples. Where registers of another reset sample the
ones that a reset clears, that reset passes a two-flop synchronizer with no
reset of its own (``reset_edge_sync``), which asserts and releases just after
clock edges. Elsewhere it passes ``reset_sync``, which asserts at once and
releases on the second edge. The resets that the port controller makes also
pass a reset synchronizer of their clock. Every reset synchronizer is held off
by ``scan_mode``, so no reset moves while the chains shift (finding R16).

On the core side ``core_rst_n`` asserts every tree at once, the partitions'
datapath resets through their controllers. Registers without a reset, latch
files and SRAM words that a core reset catches in a write are written again
before they are read after it.

A port's rclk side has three reset trees:

- The stop detector's toggle and the MAC-facing output registers follow
  ``rrst_n`` at once. Only the pins and the toggle's synchronizer read them.
- The FIFO pointers and write sides, the tx FIFO read side, the drop-event
  counts and the fair-rate crossing follow the controller alone, so ``rrst_n``
  alone never moves a pointer under a reader that is still running.
- The header check and MAC transmit follow either. ``rrst_n`` reaches them
  through ``reset_edge_sync`` on rclk, and the controller's request through a
  two-flop synchronizer on rclk, so both assert just after an rclk edge and the
  FIFO sides never see them change between edges. They track the MAC pins by
  their own copies of ``mac_rx_ready`` and ``mac_tx_valid``. The header
  check holds each frame status two edges, and each drop one edge, before the
  FIFO side takes them, so the reset cancels every one decided from a word
  taken at the edge at which ``rrst_n`` falls or later. Such a word can still
  reach the receive FIFO and the switch, inside a frame that the port's stop
  cuts. The switch aborts that frame, and the far partition discards it.

The MAC-facing output registers clear on the next rclk edge while the header
check and MAC transmit are in reset, so only ``rrst_n``, which the MAC shares,
changes them between edges.

The AHB side has two trees. HREADYOUT and HRESP follow ``hresetn`` at once, and
only the bus reads them. The state machine, the held address phase and the read
data take ``hresetn`` through ``reset_edge_sync``. The state machine is cleared
just after the edge at which that synchronizer falls, so that no state from
power-up survives, and is released at once when ``hresetn`` rises, since its
inputs then hold it in reset until the synchronizer follows. Until then the
slave goes on sampling the bus, which a master in reset may already have
changed. The register decode therefore takes ``hresetn`` too, as data through a
two-flop synchronizer on clk_core, and drops a request that finds it low. It
acknowledges such a request and makes no access. ``hresetn`` falls before the
request toggle of any access that sampled the bus after the fall, and the
constraints bound it to that synchronizer within half a clk_core period. Its
synchronizer therefore reads low, metastability included, by the time the
decode takes the request, two clk_core edges after the toggle's synchronizer
has passed it. This adds no cycle to an access.

On hclk, the request toggle, its held fields, ``core_ready`` and the
acknowledge synchronizer take ``core_rst_n`` through a ``reset_edge_sync`` of
their own. The core side clears its acknowledge toggle at once, which can
look like the end of an access. The AHB side therefore takes the acknowledge one
hclk edge after its synchronizer, so that ``core_ready`` falls first and such an
access ends with ERROR, and the core side's read data has no reset.

What each reset does alone is given in Tonopah-MRB interface, Resets. The
minimum lengths given there come from the slowest observer of each reset in
another clock domain.

.. list-table::
   :header-rows: 1

   * - reset
     - what must see it
     - need
     - minimum
   * - ``rrstN_n``
     - the stop detector, because the reset acts as a stop and restart. A shorter pulse could reset the header check in the middle of a frame without a stop and leave part of a frame in the receive FIFO.
     - 4 cycles for the last change and 8 without one, 12 core cycles, 96 ns
     - 200 ns
   * - ``core_rst_n``
     - the hclk side, which must clear its request toggle before the core side leaves reset
     - 3 hclk cycles through its two-flop synchronizer and 1 to clear, 80 ns
     - 200 ns
   * - ``hresetn``
     - the AHB state machine, through its two-flop synchronizer. The register decode on clk_core samples it through another, to drop a request, and the registers that the core side reads follow the core reset only.
     - 3 hclk cycles through the synchronizer and 1 to clear, 80 ns
     - 100 ns, five hclk cycles

Modes
-----

The block has two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, every reset is held off, and every flop is clocked from
``scan_clk`` (25 MHz). Clock muxes select ``scan_clk`` at the roots of clk_core
and hclk at the west end, and each partition's rclk mux selects its clk_core
pin. The partition's clock gate opens through its test enable, which is
``scan_en``.

There are 20 scan chains. Chains 0 to 3 are the top's, and chains 4+4N to 7+4N
are port N's. Scan ports are declared in the RTL, and the chains are stitched
by location after the first placement. A chain never ends on a synchronizer's
first stage, and it passes from one clock tree to another only through a
lockup latch. Only shift is timed as a scan mode.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - size (um)
     - clocks
     - count
   * - receive FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - write rclk, read clk_core
     - 1 in each partition
   * - transmit FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - write clk_core, read rclk
     - 1 in each partition
   * - queue A
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - clk_core
     - 1 in each partition
   * - queues B and C
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - clk_core
     - 2 in each partition
   * - remap tables
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - clk_core
     - 2 at the top
   * - topology and wrap tables
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - clk_core
     - 2 at the top

That is 0.586 mm2 of macros in each partition and 0.399 mm2 at the top, 24
macros and 2.743 mm2 in all. Each macro sits behind a wrapper that ties DLY to 1
and holds the BIST inputs inactive.

SRAM read path
~~~~~~~~~~~~~~

The macros' clock-to-output at the slow corner takes most of the 8.0 ns
period. Every read is therefore captured by a register inside the wrapper, at
the macro's output pins and with no logic in front of it, so a read has two
cycles of latency. The table takes 0.25 ns of uncertainty, the 5% late derate on
the clock-to-output and about 0.2 ns of setup for the capture flop, which leaves
7.55 ns.

.. list-table::
   :header-rows: 1

   * - macro
     - clock-to-output
     - derated
     - left for wire and skew
   * - 256-word single-port
     - 5.1 ns
     - 5.36 ns
     - 2.19 ns
   * - two-port 256x32
     - 5.3 ns
     - 5.57 ns
     - 1.98 ns
   * - 512x64
     - 6.4 to 6.7 ns
     - 6.72 to 7.04 ns
     - 0.51 to 0.83 ns

The 512x64 macros leave about half a nanosecond, so their capture register
must sit at the pins. On the input side, address, enable and write data come
straight from registers. The macros' input setup at the slow corner is small
(negative for the address), but their input hold is large, 0.85 ns for address
and enable and about 1.05 ns for write data. A macro clocked up to 0.5 ns ahead
of its registers gains on both the read path and the input hold, loses only on
input setup, and stays inside the clk_core latency window.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - uncertainty, setup and hold
     - insertion
     - skew
   * - clk_core
     - 8.0 ns
     - west end of the spine
     - 0.25 and 0.05 ns
     - at most 5.1 ns
     - at most 0.7 ns
   * - rclk0 to rclk3
     - 12.7987 ns (78.125 MHz at +100 ppm)
     - its partition's MAC edge
     - 0.4 and 0.05 ns
     - at most 4.6 ns
     - at most 0.5 ns
   * - hclk
     - 20.0 ns
     - west end
     - 0.6 and 0.05 ns
     - at most 2.7 ns
     - at most 0.5 ns
   * - scan_clk
     - 40.0 ns, shift only
     - west end
     - 0.6 and 0.05 ns
     -
     -

All clocks are asynchronous to each other, and each rclk may stop at any time
and return at any phase. The partition's clocks are named clk_core, rclk and
scan_clk.

clk_core passes its scan mux at the west end and runs east along the spine on
Metal5 to a balanced branch at the die centre, which feeds the four partitions'
clk_core pins and the top's own registers. Inside a partition the pin feeds the
always-on group directly and the datapath through the root clock gate, whose
enable comes from the port controller. The pin is at the east end of the
partition, so the clock runs about 2.6 mm to the die centre and up to 2.6 mm
more to the far end of a partition, 5.3 mm in all. With the flow's clock wire
values, a repeated trunk spends an estimated 1 to 1.6 ns of the insertion
budget on that distance.

Each rclk enters at a top pin directly over its partition's rclk pin, crosses
the port band and passes the partition's scan mux. Its sinks lie in the north
band of the partition (drawn in R0). hclk passes its scan mux at the west end
and serves only the AHB slave and its half of the handshake.

Latency window
~~~~~~~~~~~~~~

Every clk_core register and SRAM clock pin of both levels, taken flat, must lie
in one latency window that is at most 0.7 ns wide and ends by 5.1 ns. The
window ends at the insertion target and is as wide as the skew target. Each
level could otherwise meet its own skew target while the two levels differ by
more than 2 ns (finding R11). The partition's pin-to-register latency P comes
from its timing views. The top delivers clk_core to the four partition pins at
the time that puts the partitions' registers in the window, and pads its own
sinks at the west end, along the spine and at the centre into the same window.

Boundary budgets
~~~~~~~~~~~~~~~~

Every signal that crosses the partition boundary is driven from a register and
sampled into a register. The switch pins of all four partitions face the switch
at the die centre, so those wires are under 0.5 mm, and only the configuration
bus and the scan lines run the length of the spine, the bus with a register
stage at the centre. A boundary path has about 6.45 ns for wire and buffers
after 0.25 ns of uncertainty, the 0.7 ns window, 0.4 ns of clock-to-output and
0.2 ns of setup, and the constraints of each level take a share of it. The MAC
port budgets (5.1 ns input and output delay) and the AHB budgets (10 ns) are
counted from the mean clock arrival at the registers. The port band's buffer
adds to the partition's share of a MAC path.

Floorplan
---------

Outline
~~~~~~~

The die is 4:1. The outline script derives it from the synthesized cell area at
the start utilization of 62% (Area and utilization), and it is fixed at RTL
freeze. The outline in use, given under Outline in use, lies within the chip's
7.0 mm2 (5,292 x 1,323 um at most).

.. list-table::
   :header-rows: 1

   * - band, north to south
     - contents
     - height (um)
   * - north port band
     - top cells, port buffers and antenna cells, ring A MAC pins
     - 15
   * - north row
     - ``u_port0`` (R0) and ``u_port1`` (MY)
     - 502.74
   * - spine
     - AHB slave, register decode and clock muxes at the west end, tables, forwarding engine, switch and counters at the centre
     - 275.94
   * - south row
     - ``u_port2`` (MX) and ``u_port3`` (R180)
     - 502.74
   * - south port band
     - top cells, ring B MAC pins
     - 15

The channel between the two partitions of a row is 20 um, under the 30 um
limit. Each row stands in the middle of the core, 17.76 um from its west edge
and 18.24 um from its east edge.

Partition
~~~~~~~~~

Drawn in R0, a partition has its MAC pins, rclk and ``rrst_n``, 99 pins in all,
on the north edge in the order that the floorplan script writes, 2.88 um apart
(282 um in all). The receive and transmit FIFO macros lie in a row inside the
north band of rclk logic (1,406 um of the north edge), with their pins facing
south into the logic. They stand apart by the pin group's span plus their halos
and 10 um at each end, so that no MAC pin lies over a FIFO or its halo. The
three class queue macros lie in a row inside the south band, flipped so that
their pins face north into the logic. The meter contexts fill the middle. The
FIFO row stands 33 um below the core's north edge and the queue row on its south
edge, so with the 10 um halos on their pin edges the rows leave a middle band
110 um high.

The switch, configuration, event, status, clock, reset and scan pins, 299 in
all, sit together at the east end of the south edge. The queue macros take
2,353.5 um of that edge, so with a 30 um standoff at the west end and 4 um
between neighbours, 208 um remain east of the last halo, and the pins take
143 um of it at a pitch of 0.48 um on Metal2 and Metal4 in turn. No pin lies
within a macro's span or halo (finding R12).

After the mirrored placements (MY, MX, R180), the four pin groups and the four
clk_core pins meet around the switch at the die centre, and each partition's
MAC pins face its MAC edge.

Spine
~~~~~

The spine takes clk_core, hclk, scan_clk, the resets, ``port_up`` and the AHB
and scan ports at its west end, 164 pins 0.84 um apart on Metal3, which take
138 um at the middle of the spine. The switch, forwarding engine and counters
sit at the centre between the four switch pin groups. Ring A's topology table
and remap table 0 sit at the west end of the spine, and ring B's topology table
and remap table 1 at the east end, against its north edge with their pins facing
south, and leave the centre open for the north-to-south switch paths, about 180
wires for each partition. The west tables stand 100 um from the west edge, so
that no AHB pin lies over a table or its halo. The macros block Metal1 to
Metal4, so past them the spine's east-west wiring runs on Metal5 and in the
strip beside them, which is why the configuration bus is shared.

The four switch pin groups are the most crowded part of the top. Their pins
stand two to a micron, and every wire that leaves them turns east or west within
the spine's 276 um. Each core-side input pin of a partition gets an antenna
diode, because the partition's abstract carries no antenna figures. The diode
stands 20 um into the spine on the pin's net, not in the first row, so that its
via stack down to Metal1 leaves the tracks at the partition edge to the pin
wires. With the diodes in the first row the top's detailed route did not
converge.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Partitions route Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1.
Metal5 straps cross the SRAMs' supply pins, which run north to south on Metal4.
Each partition's TopMetal1 straps run north to south on a pitch and offset that
are symmetric about its vertical centre line, so the MY and R180 copies land on
the same grid as the R0 and MX copies.

The top routes up to TopMetal1 and does not use TopMetal2, which belongs to the
chip. Over a partition the top has only TopMetal1, which is vertical, so all
east-west top wiring stays in the spine and the port bands. The top's supply
pins are its TopMetal1 straps.

Static IR drop
~~~~~~~~~~~~~~

A partition cell sees the top's drop down to the partition's TopMetal1 straps
plus the partition's own drop from there, so the 3% per rail is shared between
the levels. The partition gets 2.0% and the top 1.0%. The partition has the
higher current density, since every meter context refills every cycle, and its
grid has only Metal5 and TopMetal1. The top's drop is short, because the chip's
TopMetal2 feeds the top's TopMetal1 straps along their length. Each level is
analysed with its supply pins held ideal, so the two figures add to the drop a
cell sees.

Area and utilization
--------------------

Utilization is the standard-cell area, scan flops included, over the placeable
core, that is the core less the macros and their keep-out halos. It starts at
62% in each level, within the 7.0 mm2 that the chip allots (finding R29). The
outline script (``flow/outline.py``, ``make outline``) sizes each level's core
as its synthesized cell area with scan over 62% plus its macros grown by their
halos, and the floorplan check holds the layout at the start of placement to
62 +- 5%.

The macros take 2.743 mm2. Their keep-outs are fitted to the pins: 10 um on the
edge that holds a macro's pins, where the read registers and the pin access
need room, and 4 um on the other edges, with neighbours in a row sharing one
margin. A macro whose pins face south keeps 10 um on its north edge as well,
because the layout database stores a keep-out with its sides in order. With
these keep-outs the macros take 3.068 mm2 (10 um on every side took 3.176 mm2).
The class queues stand on the partition's south core edge, so that no cell lies
between them and the edge. A strip of rows there had every net leave through the
gaps between the queues, and global routing failed on it (runs, record
keepout-1). The partitions' core margins, the port
bands and the channels take about 0.19 mm2 more. A 7.0 mm2 die then holds
about 3.74 mm2 of placeable core, so 62% holds about 2.32 mm2 of standard cells
with scan, and 2.20 mm2 with a 5% margin.

The cell estimates of the requirements (27,000 for each partition and 20,000
for the top at 32 contexts, and a block about 45% smaller at 8) fit a linear
model of 51,200 + 2,400 * METER_CONTEXTS cells for the block, about 600 cells
for each context in each partition and about 7,800 for a partition outside the
meters. ``METER_CONTEXTS`` is set at the first synthesis to the value from 8 to
36 nearest 128,000 placed cells for which the 62% outline stays within 7.0 mm2,
and the cell shortfall is reported with its cause.

Area plan
~~~~~~~~~

The first full pass measured, unit by unit at 8 contexts (runs, record area-1),
0.534 mm2 of cells with scan in each partition and 0.917 mm2 at the top, 3.05
mm2 in all, against the 2.20 mm2 budget. Registers were 63% of the partition's
area and 82% of the top's, and most register banks held their value through a
multiplexer in front of every bit, about 16 um2 a bit beside the 63.5 um2 of a
scan flop. Release 2.0 changes how storage is built, not what it stores. Every
frame, class, context, counter, register, mode and cycle rule of the interface
stays, and the block keeps its 24 SRAMs. The table gives each change with the
figure from its own synthesis, and the figure after the clock tree where the
two differ.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - measured
     - outcome
   * - Clock-gated register banks in place of hold multiplexers (131 gates)
     - partition
     - cells with scan 0.533 to 0.470 mm2 in synthesis, 0.584 to 0.533 mm2 after the clock tree
     - made
   * - Clock-gated register banks (148 gates beside the switch store's 48)
     - top
     - 0.827 to 0.802 mm2 in synthesis, but 0.938 to 0.986 mm2 after the clock tree, since each small bank needs a subtree; banks with a reset behind a gate that stays shut in reset also read back stale values from a random power-up state
     - not made; the top keeps its multiplexers
   * - Latch files (egress lane rings, meter settings, receive check queue, ingress queue, MAC transmit buffer; 1,942 latches in place of as many flops, with 287 flops of write stages)
     - partition
     - 0.470 to 0.421 mm2 in synthesis, with the MAC-facing registers back on the ungated clock
     - made
   * - Latch files for the switch store, frame slots and decision slots (3,840 latches in place of as many flops, with 372 flops of write stages, in the four buffers)
     - top
     - 0.116 mm2 less in synthesis; with the top's multiplexers and latches without a reset pin where the store has no reset, the top takes 0.715 mm2
     - made
   * - Macro keep-outs fitted to the pins (10 um on the pin edge, 4 um elsewhere, shared between neighbours)
     - both
     - 3.068 against 3.176 mm2 of macros with keep-outs, flat (runs, record keepout-1)
     - made
   * - Switch input store from 12 to 8 words
     - top
     - the top-level bench fails: back-to-back 24-byte frames give 9.9935 Gb/s against 10.0, and under contention ``mac0_rx_ready`` falls after 272 words where the bench expects 278, because its stall rule needs 11 words of store
     - not made

Clock-gated banks
^^^^^^^^^^^^^^^^^

In the partition, a bank that holds its value takes its clock from a clock gate
(``clock_gate``, the kit's ``sg13g2_slgcp_1``), and its flops load on every
gated edge. The enable is the OR of the bank's load conditions, and a
synchronous clear is one of them. The gate samples its enable while the clock
is low, so the enable path ends at the gate's own setup arc in the Liberty view.
It has the period less the uncertainty, the gate's setup and the difference
between the gate's and its registers' clock arrival, and static timing checks it
at every corner with no further constraint. A bank with an asynchronous reset
also opens while the reset is asserted (``enable || !rst_n``), because a
simulator applies a reset held from time zero only at a clock edge. The test
enable of every gate is ``scan_en``, so every gate is open in shift and each
chain shifts on every edge. In capture the gates follow their functional
enables, so scan also tests the enable logic. Registers at a clock crossing and
the registers that face the MAC keep the ungated clock.

A step after global placement moves each bank's gate to the middle of its
registers (at most 60 um away, held by the floorplan check), and the tree
builder builds a subtree below each gate. The ringlet clock's gates sit behind
the partition's clock mux, and their subtrees are built with the mux's tree. A
gated register sees the gate's delay in its insertion, and the clock targets
(Clocking) count every register, gated or not, so the clk_core window of 0.7 ns
across both levels still holds them (Latency window).

Latch files
^^^^^^^^^^^

Storage that is written one word at a time and read later can be held in a
latch file (``latch_file``, or a unit's own copy of its pattern). A write
presented in cycle t is loaded into a write stage of flops at the rising edge
that ends cycle t. The word's clock gate, enabled by the write alone, opens the
word's active-high latches (``sg13g2_dlhrq_1``) for the high phase that
follows, and they close at the falling edge. The write stage loads every cycle
and next changes at the rising edge after that, so the hold margin after the
closing edge is half a period. A reader sees the new word from cycle t+1 on, as
it would see a flop array written at the same edge, and a read in cycle t sees
the old word. The write, the word gates and every reader of a file are on one
clock, and no latch output crosses to another clock or drives a clock, reset or
gate enable.

Because the write stage launches at the edge that opens the latch, the data
arrives after the latch opens, and static timing borrows time at every latch
input. The constraints bound the borrow at 2.0 ns, a quarter of the core period,
so a write path that needs more fails setup and a read path keeps at least the
rest of the cycle.

A latch is cleared by its unit's reset through ``RESET_B``, so a word reads as
zero until it is written. A word gate never opens for the reset, because it
would load the write stage into the word as the reset is released. The meter
settings reset to 0x0280 and 0x0640, so their file holds each setting XOR its
reset value. Settings that must survive a port stop (the meter settings) stay
on the partition's always-on clock and reset, as their flops were.

Latches are not scan elements. In shift every word gate is open, so every latch
follows its write stage, which is in a chain, and holds a known value when the
shift ends. In capture the latches act as they do in function, so scan tests
the write stage, the word gates and the read logic, and the latch cells
themselves are tested by the chip's functional patterns through the ports. The
scan stitch's lockup latches are active-low cells (``sg13g2_dllrq_1``), which no
latch file uses, so the scan shift check tells the two apart. Each latch file
has a sign-off allow row of kind ``latch`` with its reason. The equivalence
check compares latches as latches, since the RTL instantiates the kit cell, and
gate-level simulation runs the kit's latch model without delays.

Outline in use
~~~~~~~~~~~~~~

The measured netlists take 2.402 mm2 of cells with scan flat, more than the
2.32 mm2 that a 7.0 mm2 die holds at 62%. The outline therefore takes the
utilization that the changes need within the 62 +- 5% band: the outline script
sizes the partition at 66.7% and the top at 62% (``OUTLINE_OPTIONS`` in the
Makefile). At 66.6% the partition takes one more row and the die 7.001 mm2. The top's placeable core counts its port bands and channel, where
its logic does not sit, so it takes the lower figure and the spine gets the
room. Of the outlines within 7.0 mm2, one with the partition at 66% and the top
at 63% (spine 268.4 um) left 3,505 routing violations at the switch in the
spine's centre, and this one routed with none (runs, record outline-2).

The figures below are from the layouts of commit 971e1a5 (runs, record
release-3). The start of placement is the layout after the floorplan, with scan
flops and shared tie cells in place.

.. list-table::
   :header-rows: 1

   * - level
     - cells, synthesis at 8 contexts
     - cell area with scan, synthesis
     - macros, with keep-outs
     - outline in use
     - utilization at the start of placement, after placement
   * - partition, each
     - 19,495
     - 0.421 mm2
     - 0.586 mm2, 0.654 mm2
     - 2,606.88 x 502.74 um
     - 66.8%, 72.8%
   * - top, own logic
     - 26,618
     - 0.715 mm2
     - 0.399 mm2, 0.453 mm2
     - spine of 275.94 um and two bands
     - 61.4%, 67.0%
   * - block, flat
     - 104,598
     - 2.399 mm2
     - 2.743 mm2, 3.068 mm2
     - 5,277.12 x 1,319.22 um, 6.962 mm2
     - 65.1%, 71.0%

``METER_CONTEXTS`` stays at 8. By its rule it takes the value from 8 to 36
nearest 128,000 placed cells for which the outline stays within 7.0 mm2, and
at 8 the die is 6.962 mm2 with the partition already at 66.8% of the 67%
ceiling, so no larger value fits. The top-level bench writes and reads back every
meter word of contexts 0 to 7, meters frames in contexts drawn from them, and
checks that context 63, which no accepted value reaches, reads as zero.

The size limits hold synthesis of each level to twice its estimate.

Verification
------------

The self-checking testbench drives the top level and checks every frame
against the reference model, which is written from this page and from
Tonopah-MRB interface. The partition is tested where it stands. Its runs are
workload, stop_restart, resets, meters, shaper, remap_flood_wrap,
header_errors, ahb_regs, contention, returned_frames, shaped_drop and
mac_edges. The workload run measures throughput and gives the activity for
power, and the stop_restart run gives the isolation and restart figures.

Sign-off runs three further benches beside it, which reach what the top-level
bench does not; they count in the coverage and mutant checks of the level that
runs them, but not at a release: the partition bench ``ringlet_port_tb``
at the partition (rx_fill, egress_rollback, lane_share,
reset_cut, scan_capture, shaper_zero_rate, refused_rate and mac_reset_window),
the AHB reset bench ``tonopah_mrb_reset_tb`` (hresetn_cut) at the top, and the
path bench ``tonopah_mrb_paths_tb`` at both levels (flood_lanes, status,
restart_drain, lane_share_ringlet0 and lane_share_ringlet1: flood flags on
every egress lane, the status crossing with short ringlet clock stops, a cut
frame dropped at the switch, and two backlogged lanes into one queue memory).

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``throughput_gbps``
     - workload
     - 10 times the lowest words per rclk cycle over the four ports and both directions
   * - ``isolation_cycles``
     - stop_restart
     - the most core cycles from a stopped clock's last edge to its ``port_up`` low
   * - ``restart_cycles``
     - stop_restart
     - the most core cycles from a clock's first returning edge to the first word of a new frame accepted
   * - ``frame_errors``
     - stop_restart
     - frames lost or corrupted between running ports

Scripts of the project cover the rest: a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, flat timing across both levels with the clk_core latency window, and the
floorplan check.
