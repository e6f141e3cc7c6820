Mutants on the bench, fifth round
=================================

The words that the partition takes while ``ing_stall`` holds its ingress are
now specified exactly in Tonopah-MRB interface, Partition ports (Receive fill),
and the partition bench checks that figure for equality instead of the lower
bound of the fourth round. Partition mutant 13, which stops the receive FIFO's
writer at 8 free words, now fails the bench by 8 words in every frame, and the
partition's mutant check catches 26 of 30 against 26. The RTL and the draw were
left alone.

The rule
--------

When ``mac_rx_ready`` falls with the ingress stalled, every store on the
receive path is full, and each store has a fixed size:

.. list-table::
   :header-rows: 1

   * - store
     - MAC words
     - why it is full
   * - receive FIFO
     - 256
     - the writer stops only at a free count of 0
   * - receive FIFO read side
     - 4
     - the read side keeps fetching from the SRAM until its four registers
       are full, and a fetched word is already freed in the FIFO
   * - ingress queue
     - 8
     - four 64-bit entries, and the ingress stops reading when they are full
   * - hold queue
     - 8
     - it takes words until it holds 8
   * - skid buffer
     - 2
     - ``mac_rx_ready`` falls as the second entry fills
   * - total
     - 278
     -

The ingress's register for the upper word is empty at that point, because its
queue fills only with the second word of a pair, and its output register holds
only a word that the top has already counted as sent. Every ``ing`` word sent
carried two MAC words. For one long frame that arrives into an empty receive
path, the MAC words taken before the first ``rclk`` edge at which the MAC sees
``mac_rx_ready`` low are therefore::

    278 + 2 * (ing words of the frame sent)

The figure does not depend on the phase between ``rclk`` and ``clk_core``. The
writer sees the read pointer up to 3 ``rclk`` cycles late, but the ingress made
its last read about 254 ``rclk`` cycles before the writer found the FIFO full,
with 0 to 2 words in the FIFO when the stall rose. A scratch copy of the bench,
which reads the stores' pointers at the fall and is not part of the project,
showed this in every frame at four phases of ``rclk``, and showed 256, 4, 4
entries, 8 and 2 in the stores, with the ingress at an even word of the
frame.

Partition bench
---------------

The run ``rx_fill`` now requires the count to equal the rule and prints both
numbers. It also sends two more frames after the first two, with ``rclk``
moved from +100 ppm (12.7987 ns) to -100 ppm (12.8013 ns). Frame 3 is stalled
before it arrives, like frame 1, and frame 4 after 37 ing words, so that the
stall falls on an odd word. The run now lasts 34 us and its watchdog is 60 us.
A plusarg ``rclk_phase_ns`` (3.1 ns by default) moves the first ``rclk`` edge
for the phase sweep below. Every other check of the bench is unchanged.

Measured counts
---------------

.. list-table::
   :header-rows: 1

   * - frame
     - rclk
     - ing words out
     - expected
     - RTL
     - writer stopped at 8 free words
   * - 1, stalled before the frame
     - +100 ppm
     - 0
     - 278
     - 278
     - 270 (fails)
   * - 2, stalled after 20 ing words
     - +100 ppm
     - 20
     - 318
     - 318
     - 310 (fails)
   * - 3, stalled before the frame
     - -100 ppm
     - 0
     - 278
     - 278
     - 270 (fails)
   * - 4, stalled after 37 ing words
     - -100 ppm
     - 37
     - 352
     - 352
     - 344 (fails)

The last column comes from a copy of the RTL in the build folder in which the
receive FIFO's full flag is set at 8 free words
(``not_full <= (free_words_next > 9'd8)``). The bench fails there with four
errors, for example::

    [4.105 us] rx_fill: ERROR mac_rx_ready fell after 270 words taken, 0 ing words out, 278 expected
    [33.132 us] rx_fill: done with 4 errors
    BENCH FAIL

The first ``rclk`` edge was then moved from 0.0 to 12.4 ns in steps of 0.4 ns,
each with random start states from seeds 1 to 3, in Verilator built as the
sign-off coverage run builds the bench. On the RTL all 96 runs pass, and all
384 frames give exactly the expected count. On the copy all 96 runs fail, each
frame 8 words short. The bench also passes with the same four counts on the
synthesized and final partition netlists, from all ones and from random start
states with seeds 1 to 3.

Results
-------

The runs were made on commit 61665d0, whose RTL is that of 14b0c73, with the
new bench and interface page. The bench, coverage and mutant checks ran in a
clean export of that commit with only these files changed::

    signoff run -j 4 signoff/ringlet_port.toml --only lock,design
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    signoff run -j 4 signoff/ringlet_port.toml --only bench,coverage
    PASS  bench        16 of 16 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 92 s
            lines: 98.185 % (at least 90), 974 of 992 covered
            branches: 97.603 % (at least 90), 448 of 459 covered
    signoff run -j 4 signoff/ringlet_port.toml --only mutants
    FAIL  mutants      2 of 3 items passed, 356 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            fail pending/all: nothing fails under the pending row ringlet_port:mutants:all: remove the row

The mutant check fails only on its pending row, which no longer covers a
failing item and must be removed from ``signoff/pending``. Mutant 13 is caught
by ``rx_fill`` with the same four counts as the copy above. The coverage is
unchanged. The partition bench is an extra bench, so at a release the
top-level bench alone still counts, and it catches 25 of 30 (83.3%).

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
     - 26 of 30 (pass)
     - 7, 10, 15, 28
   * - partition
     - control
     - 18 of 20
     - 18 of 20
     - 91, 100

The survivors left have the reasons given in the fourth round.

Not run
-------

The simulator's four-state run of the new bench was not made, and neither was
the sign-off netlist check, which runs only the top-level bench. No whole
sign-off run of the partition was made, so the top's levels check, which takes
a passing whole run of the partition, was not run again.
