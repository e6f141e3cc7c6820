Mutants on the bench, fourth round
==================================

Partition mutant 13 stops the receive FIFO's writer at 8 free words, so the
FIFO holds 248 words instead of 256. The top-level bench cannot show that,
because the switch holds a port back only behind buffers that the documents do
not size (second round). The partition now has a bench of its own,
``tb/ringlet_port_tb.sv``, with ``ringlet_port`` as ``dut``, which drives
``ing_stall`` directly. Sign-off runs it as an extra bench of the partition,
where it counts for coverage and mutants but not at a release. The mutant
still survives. The bound that the documents give lies 12 words below the
count of the RTL and 4 words below that of the mutant, so the partition stays
at 25 of 30. The RTL, the draw and the top's configuration were left alone.

Partition bench
---------------

The bench has one run, ``rx_fill``, of 17 us. It runs clk_core at 8 ns and
rclk at 12.7987 ns, holds ``core_rst_n`` and ``rrst_n`` low for their minimum
of 200 ns, keeps the scan inputs, MAC status and configuration bus idle, and
waits until the MAC's two-flop copy of ``port_up`` is high. The MAC then
offers two 1,600-byte frames (400 words), one word in every rclk cycle. For
the first frame ``ing_stall`` is high before the frame arrives. For the second
the bench raises it once 20 ing words of the frame have come out, so the
header has left the ingress.

In each frame the bench counts the words taken up to the first cycle in which
a word is offered and ``mac_rx_ready`` is low. It then holds the stall for 64
rclk cycles, releases it and checks that ``mac_rx_ready`` rises again and that
the frame leaves on ``ing_*`` whole: 200 words with the MAC words paired, sof
with class and LEN on the first, eof on the last and no abort, one
``evt_rx`` pulse with the same class and LEN, and no ``evt_drop``. The class
comes from the reference model's meter (class A from a full context). The
bench also checks the stall rule of Tonopah-MRB interface, Partition ports.

The bound
---------

Tonopah-MRB plan, Receive FIFO and status FIFO, gives a receive FIFO of 256
words (1,024 bytes). Receive FIFO ready margin says that while the FIFO takes
no word, the hold queue of 8 words fills, then the skid buffer, and that
``mac_rx_ready`` falls as the skid buffer reaches two words, the word taken in
the cycle in which the register falls being the second. By the first cycle in
which the MAC sees the port not ready, the partition has therefore taken at
least 256 + 8 + 2 = 266 words that have not left it. Each 64-bit ing word
that has come out carried two more MAC words (Ingress). Those words left
microseconds before the fall, so the writer, which sees the read pointer up
to 3 rclk cycles late, has seen every read that they took. What the ingress
holds without sending is not sized in the documents, and it can only add. The
bench therefore requires::

    words taken >= 266 + 2 * (ing words out by the fall)

A 1,600-byte frame is longer than this in both cases, and the bench also fails
when ``mac_rx_ready`` does not fall during a frame.

Measured counts
---------------

.. list-table::
   :header-rows: 1

   * - frame
     - ing words out
     - bound
     - RTL
     - mutant 13
     - writer stopped at 16 free words
   * - 1, stalled before the frame
     - 0
     - 266
     - 278
     - 270
     - 262 (fails)
   * - 2, stalled after 20 ing words
     - 20
     - 306
     - 318
     - 310
     - 302 (fails)

The RTL gives the same counts in Verilator from random start states with
seeds 1 to 3 and in the simulator's four-state run with seeds 1 to 3, and the
bench passes in each. It also passes with the same counts on the synthesized
and final partition netlists in Verilator, built by hand as the sign-off
netlist simulation builds them, from all ones and from random start states with seeds
1 to 3. Mutant 13 was simulated in a temporary copy of the RTL with the
changed line in the receive FIFO only, and the sign-off mutant run logged the
same 270 and 310 words for it. The last column comes
from a second copy in which bit 4 of the same expression is inverted, so the
writer stops at 16 free words. It is not part of the draw, and it shows that
the check fails by 4 words when the FIFO loses 16.

The RTL takes 12 words more than the bound with the ingress stalled before the
header and with the header gone alike. The mutant takes 8 fewer, which still
leaves it 4 words above the bound. A check that catches it needs a
documented figure for the words that the partition holds beyond the receive
FIFO, the hold queue and the skid buffer while ``ing_stall`` is high. The
documents give none, and no count was taken from the RTL, so mutant 13 stays.

Results
-------

The runs were made at commit cef8a7c, whose RTL is that of 14b0c73, with the
new bench::

    signoff run signoff/ringlet_port.toml --only lock,design,bench,coverage
    PASS  bench        16 of 16 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 28 s
            pass lines: 98.185 % (at least 90), 974 of 992 covered
            pass branches: 97.603 % (at least 90), 448 of 459 covered
    signoff run signoff/ringlet_port.toml --only mutants
    OPEN  mutants      1 of 2 items passed, 118 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    signoff run signoff/ringlet_port.toml --only gatesim
    PASS  gatesim      24 of 24 items passed, 152 s

The bench and netlist checks run only the top-level bench, and the extra
bench ran in the coverage and mutant checks. It adds no line or branch to the
coverage, and it catches none of the five mutants that the top-level bench
misses. The top-level configuration was not run again, because neither its
bench nor its RTL changed.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - partition
     - all
     - 25 of 30 (fail)
     - 25 of 30 (fail)
     - 7, 10, 13, 15, 28
   * - partition
     - control
     - 18 of 20
     - 18 of 20
     - 91, 100

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - partition 7 and 28, the datapath clock gate left open
     - they break the gate rule of Tonopah-MRB plan, Port stop and restart,
       which only the gated clock inside the partition shows
   * - partition 10, ``rp_queue_desc`` aborted mask of lane 0 lost
     - the bit is always 0 when the end arrives, so OR and write agree
   * - partition 13, receive FIFO full flag also at 8 free words
     - the partition bench sees 8 fewer words taken before ``mac_rx_ready``
       falls, but the documents give no figure for what the ingress holds, and
       the documented bound lies 4 words below the mutant's count
   * - partition 15, ``u_port_b`` lane turn also flips on reads
     - it changes only which lane writes first, and each lane writes its own
       region
   * - partition 91 and 100 (control)
     - as in the third round

The partition still misses the bar by one mutant.
