Mutants on the bench, second round
==================================

The simulation-only reset gating of the two assertions in ``rp_status_sync``
and ``rp_ingress`` changed the text that the mutant draw is taken from, so both
levels drew new mutants. With the bench of the first round the partition caught
22 of 30, below the 85% bar, and the top passed with 26 of 30. The RTL, the
draw and the sign-off configuration were left alone. The sign-off report of
that bench gave::

    signoff run signoff/ringlet_port.toml --only mutants
    fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    signoff run signoff/tonopah_mrb.toml --only mutants
    pass all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Three survivors now fail a directed case. Two more (partition 7 and 28) break
the clock gate rule of Tonopah-MRB plan, Port stop and restart, but only the
gated clock inside the partition shows it, and the bench may not look there.
The other survivors change nothing that a port or a register shows under the
interface's rules, and the partition stays below the bar, at 24 of 30.

Tests added
-----------

Each case sits in an existing run, so the bench still has twelve runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test added
   * - partition 32, ``rp_sched`` turn updated in cycles without a pick
     - B excess and C are no longer taken in turn. The turn flips in every
       cycle while both queues wait, so the next pick depends on the parity
       of the cycles since the last one
     - ``shaper`` ends with a phase in which port 0 sends B excess and port 1
       class C to port 2, 24 to 200 bytes each, with port 2's shaper open.
       Port 2's MAC takes nothing for 6 us, then takes every word. From 4 us
       later, the 30 or so shaped frames that port 2 sends in 12 us must
       alternate between the two classes
   * - partition 18, peak bucket of meter context 4 left at 8 bytes
     - a charge that would take the bucket below zero leaves 8 bytes of
       credit, where the interface (Metering) leaves it at zero
     - ``meters`` ends with 14 trials on port 0, context 4, described below
   * - top 19, port 1's switch output never grants lane 0
     - a frame from port 2 that leaves on port 1 waits at the switch forever,
       and holds back every later frame of port 2
     - ``remap_flood_wrap`` adds a ring A station that port 2 reaches on
       ringlet 1. Before, port 2's frames went to port 1 only as floods while
       port 0 was down, and no run produced one

A bucket can only be taken below zero when the burst is cut below the frame in
the very cycle in which the frame is colored, because the cut then acts at the
refill before the frame's charge (Tonopah-MRB interface, Metering and Requests
that meet).
Each trial fills the peak bucket to exactly 100 bytes with no refill, starts a
100-byte frame and cuts the burst to 50 bytes with a write whose address phase
falls on a chosen hclk edge. The frame is red when the cut came first, and else
yellow, and its charge then leaves the bucket at zero. After a yellow frame the
peak rate is set to 64/256 byte per cycle, which gives an empty bucket about 20
bytes by the time a 24-byte probe is colored, so the probe must be red. The
bench starts each frame on the rclk0 edge that puts the hclk edge a chosen time
after its sof, and steps that time from 96 to 117 ns in 1.6 ns steps. The
colors are read from the B-excess receive counter of port 0.

On the RTL, with seeds 1 to 10, 4 to 7 trials give a red frame and the others
a yellow frame and a red probe. A temporary monitor inside the design (not
part of the bench) showed that 2 to 7 of the 14 cuts land in the frame's own
cycle for seeds 1 to 8. Mutant 18 fails 5 to 7 trials with seeds 1, 2 and 3.
Mutant 32 repeats a class 14 or 15 times in the logged frames with seeds 1, 2
and 3, where the RTL repeats none with seeds 1 to 10. With mutant 19 the run
hangs until the watchdog expires at 1,000 us.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - partition 7, ``rp_port_ctrl`` state decode for the gate enable
     - the stopped state never updates the datapath gate's enable, which
       keeps its reset value, so the datapath clock runs through every stop.
       That breaks the gate rule described below, which only the gated clock
       inside the partition shows. The extra edges reach flops in reset and
       flops without reset, which start from unknown values after every reset
       anyway, as the bench's random start state does, so no port or register
       changes
   * - partition 28, the datapath clock gate's test enable inverted
     - the same gate left open in functional mode, with the same effect
       (first round, partition 28)
   * - partition 8, ``rp_mac_tx`` length of the next frame always known
     - a frame may start before its word 4 has entered the prefetch buffer,
       against the previous frame's length (0 after a ringlet reset). That
       happens only when the transmit FIFO ran dry before the frame, so the
       frame starts a few rclk cycles earlier with at least one word present.
       The rewrite writes a frame one word per core cycle without a pause,
       1.6 times as fast as the MAC takes it, so each later word reaches the
       read side before it is due. No frame underruns in any run, and the
       interface sets no start time
   * - partition 10, ``rp_queue_desc`` aborted mask of lane 0 lost
     - the end of lane 0's frame ORs its aborted flag into the descriptor
       instead of writing it. A lane reports the end only of the frame whose
       descriptor it reserved, and the reservation cleared that bit, so it is
       always 0 when the end arrives and both give the same value. The top
       proved the like mutant on the reservation's clear (top 3) equivalent
   * - partition 13, receive FIFO full flag also at 8 free words
     - the free count falls one word at a time, so the receive FIFO stops at
       8 free words and holds 248 words instead of 256. The MAC is then held
       32 bytes earlier when the core side backs up. In the contention and
       shaped_drop runs the RTL fills the FIFO to its last word, a copy of the
       RTL with the same change stops at 8 free words, and the mutant passes
       every run. The documents give no count of the words that a port takes
       before ``mac_rx_ready`` falls, as described below
   * - partition 15, ``u_port_b`` lane turn also flips on reads
     - as in the first round (partition 18), it changes only which lane writes
       first at queue memory B. Each lane writes its own region, so data,
       order, drops and counters are unchanged
   * - top 9, counter ring place 65 never reset
     - the ring keeps turning while ``core_rst_n`` is low, so that place takes
       the zero of its neighbour at the first core clock edge of a reset. Any
       reset of the minimum length (200 ns) clears it. A check that read all
       96 counters after a core reset, at eleven times from 0 to 700 ns after
       a counter snapshot, found every counter at zero with the mutant
   * - top 20, bit 0 of port 1's held MAC status inverted on every edge
     - the inverted bit is right only in the second ringlet cycle after each
       publish. The core side loads the held value 16 to 24 ns after the
       publish edge (two synchronizer stages and the capture cycle), which is
       always inside that cycle (12.8 to 25.6 ns), so the fair rate that the
       shaper and PORT_STATUS see is always the MAC's
   * - top 27, bit 7 of the shaper's excess sum cleared
     - only the sign of the excess is used. The ceiling and the debit are
       whole bytes (multiples of 256), so bit 7 of the sum is set only where
       its low byte is 128 or more, and clearing it never takes the result
       across zero. The mutant is equivalent
   * - top 91 (control), drain exit of source 2's ingress buffer
     - as top 90 of the first round
   * - top 95 (control), port 1's ``u_port_b`` turn stuck at 0
     - lane 0 wins every tie at queue memory B, and lane 1 writes in every
       other free cycle. That delays lane 1's words while lane 0 has words
       waiting, but each lane writes its own region and frames leave in the
       order of their reservations, so nothing at the ports changes. The
       interface sets no share per lane

Partition 7 and 28 break the rule of Tonopah-MRB plan, Port stop and restart,
that the datapath sees one clock edge in reset after a stop is declared and
then none until the restart opens the gate and holds the datapath in reset,
clocked, for 32 cycles. A temporary monitor in a copy of the bench, not part of the project,
checked each partition's gated clock against that rule. From the second core
clock edge after ``port_up`` falls, no edge may pass until the ringlet clock has
shown three edges with ``rrst_n`` high, and at least 35 edges (32 in reset,
2 through the reset synchronizer and 1 for the ``port_up`` register) must pass
before ``port_up`` rises. The RTL kept the rule in the stop_restart, resets and
mac_edges runs with seeds 1 to 3, in 4 to 23 stops per run, and so did the
mutated partition with no mutant switched on. With mutant 7 or 28 the gated
clock had an edge at the second core clock edge after ``port_up`` fell, in every
stop of those runs (4, 15 and 23 stops with seed 1), while the bench itself
passed.

The check cannot stand in the bench. The sign-off design check fails a bench
that reaches inside the design, and it failed the copy with the monitor::

    fail bench/inside: 4 places where the bench reaches inside the design: tb/tonopah_mrb_tb.sv:350 dut.u_port3, ...

The mutant runs also simulate the partition as a flat netlist in which the
gated clock has lost its RTL name, so the monitor would not build there.

Mutant 13 was expected to fail a test. A contention phase was written first in
which port 2's MAC took nothing while port 1 sent it 1,600-byte frames, so that
port 1's receive FIFO filled and its MAC was held. The mutant passed it, because
it fills the FIFO only to 248 words and never overwrites a word, and the phase
was taken out again.

A directed case would need the number of words that a port takes before
``mac_rx_ready`` falls while the switch holds its ingress back, or a bound on
it that 248 words would break. Tonopah-MRB plan, Receive FIFO ready margin,
gives the order in which the receive FIFO (256 words), the hold queue (8 words)
and the skid buffer (2 words) fill. At the top, however, the switch holds a
port back only once the egress lane that its frame needs is full. The switch
input buffer then holds at least 12 of its 16 words, and the documents give no
size for the egress lane's input buffer and no count of the words that the
ingress holds, so the number has no stated value, and no stated bound comes
within 8 words of it. The partition's ``ing_stall`` would start the sequence
with an empty path, but the bench drives only the top's ports. Mutant 13
therefore stays, and no count was taken from the RTL.

Results
-------

The final bench gave these lines at commit 0cca65e, whose RTL is that of
5021ade::

    signoff run signoff/ringlet_port.toml --only mutants
    FAIL  mutants      1 of 2 items passed, 159 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    signoff run signoff/tonopah_mrb.toml --only mutants
    PASS  mutants      2 of 2 items passed, 279 s
            pass all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    signoff run signoff/ringlet_port.toml --only lock,design,bench,coverage
    PASS  bench        16 of 16 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 34 s
            pass lines: 98.185 % (at least 90), 974 of 992 covered
            pass branches: 97.603 % (at least 90), 448 of 459 covered
    signoff run signoff/tonopah_mrb.toml --only lock,design,bench,coverage
    PASS  bench        20 of 20 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 32 s
            pass lines: 98.232 % (at least 90), 1611 of 1640 covered
            pass branches: 97.139 % (at least 90), 713 of 734 covered

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - partition
     - all
     - 22 of 30 (fail)
     - 24 of 30 (fail)
     - 7, 8, 10, 13, 15, 28
   * - partition
     - control
     - 18 of 20
     - 18 of 20
     - 91, 100
   * - top
     - all
     - 26 of 30
     - 27 of 30
     - 9, 20, 27
   * - top
     - control
     - 18 of 20
     - 18 of 20
     - 91, 95

The figures keep their values (throughput 10 Gb/s, isolation 12, restart 52,
frame errors 0). The twelve runs simulate 2,331 us against 2,244 us before,
which the reports give as 9.1 s of simulation at the partition and 8.4 s at
the top, against 7.9 s and 7.7 s before, on a machine shared with layout
builds. Coverage moves from 97.98% to 98.19% of lines at the partition. The
changed runs pass with seeds 2 and 3. The partition's survivors in the control
draw, 91 and 100, are the first round's 92 and 101 under new numbers. No
mutant was checked on a gate-level netlist.

The partition misses the bar by two mutants. Partition 7 and 28 show only on
the gated clock inside the design, and the other four survivors at no port or
register, so no test of the bench can close the gap, and the miss remains an
open sign-off item.
