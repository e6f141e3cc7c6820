Mutants on the bench, third round
=================================

Partition mutant 8 survived the second round because the interface sets no
start time for a frame at the MAC. Tonopah-MRB plan, MAC transmit, does give a
start rule: a frame starts toward the MAC only when at least 5 of its words are
present and either the whole frame or at least 32 words are in the transmit
FIFO. The mutant breaks that rule at an idle port, and ``remap_flood_wrap`` now
measures the start from the MAC interfaces. The RTL, the draw and the sign-off
configuration were left alone. The partition catches 25 of 30, one mutant
short of the bar.

The mutant holds the condition ``push && (word_index == 9'd4)`` of
``rp_mac_tx`` at 1 where the next frame's length is loaded. In every rclk
cycle the unit then marks that length as known and takes it from bits 26:16 of
the word at the head of the transmit FIFO, instead of from LEN in word 4. A
frame that reaches an empty transmit FIFO starts as soon as one of its early
words carries a small value there. The frames of the new case go to station 3
of ring A (02-5E-00-00-00-03), whose address puts 3 in bits 26:16 of header
word 1, so the mutant reads a one-word frame a cycle after word 0 enters the
prefetch buffer.

Test added
----------

Once ``remap_flood_wrap`` has drained, port 2 sends three pairs of class A
frames to idle port 0: a 1,600-byte frame, then a 64-byte frame (16 words),
each alone. Port 0's MAC is always ready. For each frame the bench takes the
delay L from the eof at port 2 to the sof at port 0, and for each pair the
difference D = L(1,600 bytes) - L(64 bytes), which must be 64 ns or more. The
bench MAC holds the last word of each of these frames back for 40 rclk cycles
(512 ns), a per-frame setting that the receive driver gained for this case.

The bound follows from the plan. The queues are store-and-forward toward the
scheduler (Class queues and admission), so a frame becomes visible only when
its last word is written, and the rewrite then writes it into the transmit FIFO
at one word per core cycle without a pause (Transmit start threshold). The
start rule lets the long frame start once its 32nd word is written and the
short one once its 16th and last word is written. The receive path is
cut-through (Receive FIFO and status FIFO, Ingress), and after the pause the
last word finds it empty, so both frames become visible at the same delay
after their eof. The two delays therefore differ by 16 core cycles, 128 ns.
Each delay is quantized twice: the last word reaches clk_core up to one core
cycle (8 ns) late, and port 0 sees the write pointer and starts the frame on
an rclk edge, up to one rclk cycle (12.8 ns) late. Under the rule D lies
between 107.2 and 148.8 ns. A start that waits for the same number of words in
both frames, as the mutant's does, gives D between -20.8 and 20.8 ns. The bound
of 64 ns lies halfway, 43 ns from either range. It assumes that a frame starts
at the same delay after it meets the rule, whatever its length.

A first version sent both frames without the pause. The 64-byte frame's last
word then waited behind its own lookup, which holds the frame's first words in
the switch input buffer for up to twelve cycles (Switch input buffer). The
1,600-byte frame's last word waited behind the header's backlog in the hold
queue, which writes the receive FIFO at one word per rclk cycle, the rate at
which words arrive, so the backlog stays until the frame ends (Header check).
The documents bound neither wait closely enough for this check. On the RTL D
came to 64 to 77 ns with seeds 1 and 2, and under the mutant to -51 ns. With
the pause on the short frame alone, D was 166 to 192 ns on the RTL and 51 ns
under the mutant. The pause on both frames removes both backlogs.

Measured figures
----------------

Each row gives the three pairs of one seed, as L(1,600 bytes) / L(64 bytes) /
D in ns, from Verilator runs of ``remap_flood_wrap`` as sign-off builds them.

.. list-table::
   :header-rows: 1

   * - seed
     - RTL
     - mutant 8
   * - 1
     - 512.0 / 371.2 / 140.8, 512.0 / 384.0 / 128.0, 512.0 / 384.0 / 128.0
     - 307.2 / 307.2 / 0.0, 307.2 / 320.0 / -12.8, 307.2 / 307.2 / 0.0
   * - 2
     - 505.8 / 377.8 / 128.0 in all three
     - 313.8 / 313.8 / 0.0 in all three
   * - 3
     - 516.2 / 375.4 / 140.8, 503.4 / 375.4 / 128.0, 503.4 / 375.4 / 128.0
     - 311.4 / 311.4 / 0.0 in all three
   * - 4
     - 513.3 / 385.3 / 128.0, 500.5 / 385.3 / 115.2, 513.3 / 385.3 / 128.0
     - 321.3 / 308.5 / 12.8, 308.5 / 321.3 / -12.8, 308.5 / 308.5 / 0.0
   * - 5
     - 515.4 / 374.6 / 140.8, 515.4 / 374.6 / 140.8, 502.6 / 374.6 / 128.0
     - 310.6 / 310.6 / 0.0 in all three

The RTL gives D from 115.2 to 140.8 ns and passes with every seed. Mutant 8
starts both frames about 200 and 70 ns earlier than the RTL, with D from -12.8
to 12.8 ns, and fails every pair with every seed. In the sign-off mutant run
it is caught by ``remap_flood_wrap``. The changed run also passes on the final
netlists of both levels in Verilator, as the sign-off netlist simulation builds
them (the partition's netlist inside the RTL top, and the top's netlist around
the RTL partitions), from all-ones and from random start states with seeds 1
to 3, with D = 140.8, 128.0 and 128.0 ns in each. It passes in the simulator's
four-state run on the RTL with seed 1, with the same figures. The netlist
simulation of the whole bench was not run.

Results
-------

The bench at commit aca1c29 with this case gave these lines::

    signoff run signoff/ringlet_port.toml --only lock,design,bench,coverage
    PASS  bench        16 of 16 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 37 s
            pass lines: 98.185 % (at least 90), 974 of 992 covered
            pass branches: 97.603 % (at least 90), 448 of 459 covered
    signoff run signoff/tonopah_mrb.toml --only lock,design,bench,coverage
    PASS  bench        20 of 20 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 42 s
            pass lines: 98.232 % (at least 90), 1611 of 1640 covered
            pass branches: 97.139 % (at least 90), 713 of 734 covered
    signoff run signoff/ringlet_port.toml --only mutants
    OPEN  mutants      1 of 2 items passed, 212 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    signoff run signoff/tonopah_mrb.toml --only mutants
    PASS  mutants      2 of 2 items passed, 350 s
            pass all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - partition
     - all
     - 24 of 30 (fail)
     - 25 of 30 (fail)
     - 7, 10, 13, 15, 28
   * - partition
     - control
     - 18 of 20
     - 18 of 20
     - 91, 100
   * - top
     - all
     - 27 of 30
     - 27 of 30
     - 9, 20, 27
   * - top
     - control
     - 18 of 20
     - 18 of 20
     - 91, 95

The figures keep their values (throughput 10 Gb/s, isolation 12, restart 52,
frame errors 0), and so does coverage. The twelve runs simulate 2,371 us
against 2,331 us before, 8.1 s of simulation at the partition and 8.4 s at the
top. ``remap_flood_wrap`` grows from 109 to 149 us.

Survivors left
--------------

The other survivors keep the reasons of the second round.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - partition 7 and 28, the datapath clock gate left open
     - they break the gate rule of Tonopah-MRB plan, Port stop and restart,
       which only the gated clock inside the partition shows, and the bench
       may not reach inside the design
   * - partition 10, ``rp_queue_desc`` aborted mask of lane 0 lost
     - the bit is always 0 when the end arrives, so OR and write agree
   * - partition 13, receive FIFO full flag also at 8 free words
     - the documents give no count of the words that a port takes before
       ``mac_rx_ready`` falls, and no bound that 248 words would break
   * - partition 15, ``u_port_b`` lane turn also flips on reads
     - it changes only which lane writes first, and each lane writes its own
       region
   * - partition 91 (control), ``rrst_n`` lost from the ringlet reset
     - ``rrst_n`` still clears the MAC outputs at once and the stop follows,
       and the interface does not fix whether a stop delivers the frame that
       ended just before it (first round, partition 92)
   * - partition 100 (control), ``u_mac_tx.last_index`` loaded without a push
     - the push of word 4 loads it again before it is used (first round,
       partition 101)
   * - top 9, counter ring place 65 never reset
     - any reset of the minimum length clears it
   * - top 20, bit 0 of port 1's held MAC status inverted on every edge
     - the core side always loads the held value in the cycle in which the bit
       is right
   * - top 27, bit 7 of the shaper's excess sum cleared
     - equivalent, since the ceiling and debit are whole bytes
   * - top 91 and 95 (control)
     - as in the second round

The partition still misses the bar by one mutant. Of its five survivors, two
show only on the gated clock inside the design and three at no port or
register, so the miss stays an open sign-off item.
