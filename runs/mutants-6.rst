Mutants on the bench, sixth round
=================================

The draw of the top changed with the narrowed counters (commit 1a5223d), and
the bench gained the shortest-frame window of the workload run and the
rate-write sweep of the meters run (commit 72010ae). The sweep's frames take
either class as the write lands, so the counters of port 0 were checked only as
a range at the end of the meters run, and mutant 4 of the top's draw
(``u_port0.u_config.g_context[2].committed_rate_register[16]`` stuck at 1, so
that context 2's green frames leave as class B) survived, where it had been
caught before. Commit c5430b0 checks the counters of the meters run's bursts
before the sweeps as well, and the meters run catches it again::

    signoff run signoff/tonopah_mrb.toml --only mutants -j 6 --out build/signoff/top-mut-m4
    PASS  mutants      2 of 2 items passed, 603 s

The partition's own draw is unchanged. Its figures are from the release run
(runs/release-1), with the bench of ea2866b.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
     - proved equivalent
     - survivors
   * - partition (release-1, ea2866b)
     - all
     - 26 of 30, 25 by the top-level bench alone
     - 0, 23, 26
     - 7, 10, 15, 28
   * - partition (release-1, ea2866b)
     - control
     - 18 of 20
     - none
     - 91, 100
   * - top (c5430b0)
     - all
     - 27 of 30
     - 3, 16, 24
     - 13, 20, 27
   * - top (c5430b0)
     - control
     - 18 of 20
     - 94
     - 91, 95

The proofs of equivalence have a time limit. In a run of the function checks
at ea2866b made while the release run loaded the machine, the proof of top
mutant 24 (``u_forwarding_engine.access_write`` never reset) did not finish and
the mutant counted as a survivor, which with mutant 4 gave 25 of 30. With
mutant 4 caught, one such proof may fail and the top still meets its bar.

Survivors
---------

Each survivor is answered below. Where no port can show it, the verdict in
``mutants/mutants.csv`` is "survived", that is, neither caught nor proved
equivalent within the checker's limit.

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
     - no bench run counts 2^20 frames into one counter; the counter unit
       check (``make counter-unit``) presets the rings near 2^20 and fails on
       exactly this change (``make counter-unit-broken``), but it is a project
       check, not a bench of the top, so sign-off does not count it
   * - top 20, bit 0 of port 1's held MAC status inverted on every edge
     - the core side always loads the held value in the cycle in which the bit
       is right
   * - top 27, bit 7 of the shaper's excess sum cleared
     - the ceiling and the debit are whole bytes, so the bit is always 0
   * - top 91 and 95 (control)
     - as in the second round

The partition's 26 of 30 rests on the partition bench, an extra bench, which
sign-off does not count at a release; the top-level bench alone catches 25 of
30 there, one short of the bar. That stays a listed weakness.
