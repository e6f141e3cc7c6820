Mutants on the bench, seventh round
===================================

At a release only the top-level bench counts, and it caught 25 of the
partition's 30 mutants against a bar of 26. Partition mutant 13, which stops
the receive FIFO's writer at 8 free words, was caught only by the partition
bench, which drives ``ing_stall`` itself. The top-level bench now reaches the
same fill through the switch. Its contention run holds port 2's MAC while
queue A there is full, fills port 0's receive path behind a frame that waits
at the switch, and checks the words taken for equality. The rule is written
into Tonopah-MRB interface, Partition ports (Switch fill). The RTL, the draw and
the sign-off configurations were left alone.

The rule
--------

A frame that cannot enter its class queue waits at the switch. The switch
takes 13 of its 64-bit words before ``ing_stall`` holds the source port:

.. list-table::
   :header-rows: 1

   * - store
     - 64-bit words
     - why
   * - lane store of the egress port
     - 5
     - ``egr_full`` rises at 2 words held (``FULL_COUNT``), and the top has
       sent 3 more before it samples the flag. The top sends in every cycle,
       because the switch buffer holds 6 words of the frame when its lookup
       ends (6 in each of the 64 phases in which it was read).
   * - switch buffer of the source port
     - 8
     - ``ing_stall`` rises at 8 words with the input register
       (``STALL_OCCUPANCY``, 4 of 12 places left)
   * - total
     - 13
     -

One long frame into the waiting path is not counted exactly. Whether the
partition sends a 14th word depends on whether it launches that word within 3
core cycles of the 13th, which the phase between ``rclk`` and ``clk_core``
decides. A scratch copy of the bench, which is not part of the project and reads
the lane's count and the buffer's occupancy at the fall, showed 304 MAC words
(lane 5, buffer 8) in 10 of 64 phases and 306 (lane 5, buffer 9) in the other
54, for a 1,600-byte frame. Both figures follow Receive fill with 13 or 14
``ing`` words sent. The check therefore sends a first frame of exactly 13
words (104 bytes). It ends at the stall, so nothing of it is left in the
partition, and the 1,600-byte frame behind it meets a held ingress. The
Receive fill count for a stall raised before the frame then applies::

    278 MAC words of the second frame taken before macN_rx_ready falls

The second frame may follow at once. Its first words stay in the partition
until its fifth word has arrived and its header is checked, 5 ``rclk`` cycles
(8 core cycles) after the first frame ends, and by then the stall has taken
effect.

Bench
-----

The step runs at the end of the wait beside a full queue in the contention
run, where port 2's MAC already takes nothing, queue A there has no free
descriptor, and port 1's frame waits on port 2's other lane. Port 0's class B
traffic to port 3 is stopped and given 2 us to leave. Port 0 then sends 104 and
1,600 bytes of class A to port 2 back to back, and the MAC driver records the
frame and its word count at the first ``rclk`` edge at which it sees
``mac0_rx_ready`` low. The step fails if the ready does not fall within 4,000
``rclk`` cycles, if it falls in the first frame, if either frame is not class
A, or if the count differs from 278. Port 2's MAC is then released as before,
and the drain and the counter check cover both frames. No other check was
changed.

The contention run simulates 242 us against 230 us before. The twelve runs
simulate 2,715 us against 2,703 us, and the reports give 15.5 s of simulation
against 14.4 s at the top, both taken while the machine also ran a layout flow.
Run alone, the contention run took 0.98 to 1.20 s against 0.97 to 1.07 s.

Measured counts
---------------

In the scratch copy, port 0's first ``rclk`` edge was moved from 0.0 to 12.4 ns
in steps of 0.4 ns, with ``rclk0`` at 12.7987 and 12.8013 ns and seeds 1 and 2
for the traffic and the other clocks' phases. The runs without a first frame
used seed 1 alone, and those with 14 and 12 words eight phases at 12.8 ns.

.. list-table::
   :header-rows: 1

   * - first frame
     - gap before the second
     - runs
     - second frame taken
   * - 104 bytes, 13 words
     - none
     - 128
     - 278 in all
   * - 97 bytes, 13 words
     - 1 us
     - 128
     - 278 in all
   * - 112 bytes, 14 words
     - 2 us
     - 8
     - 278 in 6, 276 in 2 (the 14th word stayed in the partition)
   * - 96 bytes, 12 words
     - 2 us
     - 8
     - 286 in all (the second frame raised the stall)
   * - none
     -
     - 64
     - 304 in 10, 306 in 54

The project's bench passed its contention run with seeds 1 to 24 and with
random start states from seeds 1 to 3, each with 278. A copy of the RTL in the
build folder in which the receive FIFO's full flag is set at 8 free words
(``not_full <= (free_words_next > 9'd8)``) fails the contention run::

    [196.723 us] ERROR mac0_rx_ready fell after 270 words of the 1600-byte frame, 278 expected
    [242.170 us] contention: done with 1 errors
    BENCH FAIL

Results
-------

The runs were made on ae807d9 with the new bench and interface page. The RTL,
the bench and the design files are the same up to 3a3f0ef, whose other changes
are to the flow and the tools. The release count of the partition comes from a
copy of ``signoff/ringlet_port.toml`` without its ``[[extra_bench]]`` table,
kept in the build folder (RELEASE_COPY below). The count before was taken the
same way on an export of the committed bench::

    signoff run signoff/tonopah_mrb.toml --only design,bench -j 4 --out build/signoff-bench/top-bench-after
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        20 of 20 items passed, 37 s
    signoff run signoff/ringlet_port.toml --only design,bench,coverage -j 4 --out build/signoff-bench/port-bench
    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 72 s
    signoff run signoff/tonopah_mrb.toml --only lock,coverage -j 4 --out build/signoff-bench/top-coverage
    PASS  coverage     3 of 3 items passed, 42 s
    signoff run RELEASE_COPY --only mutants -j 4 --out build/signoff-bench/port-mut-release-before
    FAIL  mutants      1 of 2 items passed, 321 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    signoff run RELEASE_COPY --only mutants -j 4 --out build/signoff-bench/port-mut-release
    PASS  mutants      2 of 2 items passed, 272 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    signoff run signoff/ringlet_port.toml --only mutants -j 4 --out build/signoff-bench/port-mut
    PASS  mutants      2 of 2 items passed, 349 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    signoff run signoff/tonopah_mrb.toml --only mutants -j 4 --out build/signoff-bench/top-mut
    PASS  mutants      2 of 2 items passed, 665 s
            all 90 %, 27 of 30 caught (3 others proved equivalent)
            control 90 %, 18 of 20 caught (1 others proved equivalent)

The sign-off run of mutant 13 fails in the contention run with the same count::

    [196.979 us] ERROR mac0_rx_ready fell after 270 words of the 1600-byte frame, 278 expected

Coverage is unchanged, 98.2% of lines and 97.6% of branches at the partition
and 98.2% and 97.2% at the top. With the partition bench counted the
partition's verdicts are the same mutant by mutant, so the partition bench no
longer decides the count.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught before
     - caught after
     - proved equivalent
     - survivors after
   * - partition, top-level bench alone
     - all
     - 25 of 30 (fail)
     - 26 of 30 (pass)
     - 0, 23, 26
     - 7, 10, 15, 28
   * - partition, top-level bench alone
     - control
     - 18 of 20
     - 18 of 20
     - none
     - 91, 100
   * - partition, with the partition bench
     - all
     - 26 of 30
     - 26 of 30
     - 0, 23, 26
     - 7, 10, 15, 28
   * - partition, with the partition bench
     - control
     - 18 of 20
     - 18 of 20
     - none
     - 91, 100
   * - top
     - all
     - 27 of 30
     - 27 of 30
     - 3, 16, 24
     - 13, 20, 27
   * - top
     - control
     - 18 of 20
     - 18 of 20
     - 94
     - 91, 95

The figures before are from the export of the committed bench for the
partition alone, and from runs/mutants-6 otherwise.

Survivors
---------

The survivors are those of the sixth round, and their reasons stand.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - partition 7 and 28, the datapath clock gate left open
     - they break the gate rule of Tonopah-MRB plan, Port stop and restart,
       which only the gated clock inside the partition shows
   * - partition 10, ``rp_queue_desc`` aborted mask of lane 0 lost
     - the bit is always 0 when the end arrives, so OR and write agree
   * - partition 15, ``u_port_b`` lane turn also flips on reads
     - it changes only which lane writes first, and each lane writes its own
       region
   * - partition 91 (control), ``rrst_n`` lost from the ringlet reset
     - ``rrst_n`` still clears the MAC outputs at once and the stop follows,
       and the interface does not fix whether a stop delivers the frame that
       ended just before it
   * - partition 100 (control), ``u_mac_tx.last_index`` loaded without a push
     - the push of word 4 loads it again before it is used
   * - top 13, the frame ring's carry between the halves held at 0
     - no bench run counts 2^20 frames into one counter. The counter unit
       check fails on exactly this change, but sign-off does not count it.
   * - top 20, bit 0 of port 1's held MAC status inverted on every edge
     - the core side always loads the held value in the cycle in which the bit
       is right
   * - top 27, bit 7 of the shaper's excess sum cleared
     - the ceiling and the debit are whole bytes, so the bit is always 0
   * - top 91 (control), drain exit of source 2's switch buffer inverted
     - the idle state discards the rest of the frame as the drain does, and
       the drain is left again long before a restarted port's first word
   * - top 95 (control), port 1's ``u_port_b`` turn stuck at 0
     - lane 0 wins every tie at queue memory B, but each lane writes its own
       region and frames leave in the order of their reservations

Not run
-------

The partition bench still runs ``rx_fill`` and was not changed. The
simulator's four-state runs of the twelve top-level runs were made on the RTL
and passed, with 278 in the contention run. The sign-off gatesim check, which
runs the bench on the synthesized and final netlists, was not run, and neither
was any whole sign-off run of either level. The check covers port 0 as the
source and port 2 as the egress port only, with the other lane of port 2
holding a waiting frame. The rule's case with that lane idle follows from the
arbiter's logic and was not simulated.
