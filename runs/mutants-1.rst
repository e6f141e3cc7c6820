Mutants on the bench, first round
=================================

The mutant check plants one fault at a time in the RTL and runs all twelve
bench runs against it. At the partition, where every copy of ``ringlet_port``
carries the fault, 23 of 30 mutants were caught, below the 85% bar. The top
already passed, with one survivor in the draw over all modules. The RTL and the
draw were left alone, and each survivor was answered with a test or with the
reason why no port or register can show it.

    signoff run signoff/ringlet_port.toml --only mutants
    FAIL  all      76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  control  85 % (at least 70), 17 of 20 caught
    signoff run signoff/tonopah_mrb.toml --only mutants
    PASS  all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    PASS  control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Tests added
-----------

Five gaps in the stimulus let a changed behaviour through. Each now has a
directed case in an existing run, so the bench still has twelve runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test added
   * - partition 10, ``rp_stop_detect`` quiet count compared as 5 or 7
     - a stop is declared after 6 core cycles without a clock change, not 8
     - ``mac_edges`` holds each ringlet clock once so that its rising edges are
       7.5 core cycles apart, and ``port_up`` must stay high
   * - partition 12, ``rp_shaper`` length bit 8 stuck at 0
     - a frame of 256 bytes or more is debited 256 bytes short
     - ``shaper`` mixes one class C frame of 256 to 400 bytes into each 10 us
       step, where port 0's own frames are at most 128 bytes
   * - partition 7, ``rp_egress`` queue compare stuck at 1
     - a lane that waits for a full queue also keeps the other lane out of
       every other queue
     - ``contention`` gains a phase in which port 2's MAC takes nothing, port 1
       fills queue A there, and port 0 sends one class B frame to port 2 and
       then traffic to port 3. Port 0 may stall in at most 2% of its cycles
   * - partition 98, ``rp_rx_check`` rollback taken without a word present
     - a pause of the MAC inside a header drops the header words held so far
     - ``header_errors`` lets each MAC leave one idle cycle after a word of a
       frame with a chance of 20%
   * - top 22, a peak bucket's charge off by half a byte
     - a frame one byte longer than the bucket holds is colored yellow, not red
     - ``meters`` also sends frames of exactly one byte more than a bucket holds

The new contention phase rests on the interface's rule for two lanes into one
class queue (Tonopah-MRB interface, Requests that meet), which holds back the
other lane only for the queue that is waited for. On the RTL as it stands port
0 never stalls in that phase, and with mutant 7 it stalls in 76% of its cycles.
The pauses in ``header_errors`` exercise a MAC that lowers ``macN_rx_valid``
between words, which the interface allows and no run did before. With mutant 98
the run hangs until the watchdog expires at 1,000 us.

Survivors left
--------------

Six mutants survive at the partition and two at the top. None of them changes
what a port or a register shows under the interface's rules.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - partition 13, ``u_status_sync.toggle_seen`` never reset
     - the flop keeps its clock through every datapath reset (the gate is open
       during ``core_rst_n`` and for the 32 reset cycles of a restart), so it
       copies the reset synchronizer's 0 before the reset ends
   * - partition 27, ``u_status_sync.u_toggle_sync.sync_stage1`` never reset
     - as for 13, since the publish toggle that it samples is held in the
       crossing reset through the whole datapath reset of a restart
   * - partition 28, the datapath clock gate's test enable inverted
     - the gate then stays open in functional mode, but it only closes while
       the datapath is held in reset, so the extra edges reach flops in reset
       and registers that nothing reads before the restart resets them again
   * - partition 18, ``u_port_b`` lane turn also flips on reads
     - it changes only which lane writes first at queue memory B after a
       transmit read. Each lane writes its own region, so data, order, drops
       and counters are unchanged. The contention run reports shares of 0.503
       and 0.497 against 0.504 and 0.496, with the same frame counts, and the
       interface sets no share per lane
   * - partition 92, ``rrst_n`` lost from the ringlet reset
     - ``rrst_n`` still clears the MAC outputs and the stop detector's toggle
       at once, so the stop follows and the controller resets the ringlet side
       within about 24 core cycles. Meanwhile ``macN_rx_ready`` is low and no
       word crosses the MAC interface. What the ringlet side finishes in that
       time concerns only a frame whose last word was taken just before
       ``rrst_n`` fell, and the interface (Port stop and restart) does not fix
       whether a stop delivers that frame, so the bench accepts either
   * - partition 101, ``u_mac_tx.last_index`` loaded without a push
     - the extra load happens only while word 4 of a frame is awaited, the push
       of word 4 loads it again, and the value is used only after that push
   * - top 90, ``ingress_buffer`` drain exit inverted for source 2
     - it leaves the drain state early in a cycle with nothing to read, after
       which the idle state discards the rest of the frame as the drain does.
       It stays in the drain state while the source port is down, and leaves
       it again when ``port_up`` rises, long before the port's first new word
       can reach the buffer
   * - top 99, ``u_port3`` shaper ``primed`` stuck at 1
     - the shaper's bucket starts at 0 rather than full after a reset or a
       restart. Tonopah-MRB interface, Shaping, gives no start value for S,
       so neither behaviour can be held against the contract. A test can follow
       once the interface states that S starts at SHAPER_BURST*256

Results
-------

Both levels were rerun with the new bench, and every run passes on the current
RTL. The partition now catches exactly the 26 mutants that the bar needs, and
the top catches all 30. The five changed runs also pass with seeds 2 and 3, and
mutants 7, 10, 12 and 98 fail them with seed 2 as well.

    signoff run signoff/tonopah_mrb.toml --only lock,design,bench
    PASS  bench        20 of 20 items passed, 48 s (15.3 s of simulation)
    signoff run signoff/ringlet_port.toml --only lock,design,bench
    PASS  bench        16 of 16 items passed, 53 s (17.0 s of simulation)
    signoff run signoff/ringlet_port.toml --only mutants
    PASS  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    PASS  control  90 % (at least 70), 18 of 20 caught
    signoff run signoff/tonopah_mrb.toml --only mutants
    PASS  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    PASS  control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - partition
     - all
     - 23 of 30 (fail)
     - 26 of 30
     - 13, 18, 27, 28
   * - partition
     - control
     - 17 of 20
     - 18 of 20
     - 92, 101
   * - top
     - all
     - 29 of 30
     - 30 of 30
     - none
   * - top
     - control
     - 18 of 20
     - 18 of 20
     - 90, 99

The simulation time of the twelve runs stays near 15 s at the top and 17 s at
the partition, against the 40 s allowed. The mutant draw and its seed were not
changed, and no mutant was checked on a gate-level netlist.

Starting bucket
---------------

The interface now states that the shaper's bucket S starts full, at
SHAPER_BURST * 256, after a reset and after each restart of the port
(Tonopah-MRB interface, Shaping). This makes top mutant 99 testable. The
``shaper`` run now holds the fair rate of every port at 0x0008 until the
check is done. It sends each port a burst of class C frames (context 63, 24 to
400 bytes) that total at most SHAPER_BURST bytes, once after the reset and once
more after each port has been through ``rrstN_n``. The model's shaper bucket
confirms that every frame of the burst finds credit, so the burst must leave
at line rate. It must end within the time of its words plus 16 ringlet cycles
per frame, where the fair rate would need about 410 us.

On the current RTL every burst takes 5.2 to 6.3 us against a bound of 6.2 to
7.6 us, with seeds 1, 2 and 3. Mutant 99 sends one frame of port 3's burst and
holds the rest, after the reset and again after the restart. A copy of the RTL
whose shaper starts every bucket at 0 fails the run at all four ports.

    signoff run signoff/tonopah_mrb.toml --only mutants
    PASS  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    PASS  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    signoff run signoff/ringlet_port.toml --only mutants
    PASS  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    PASS  control  90 % (at least 70), 18 of 20 caught

The check adds 27 us to the 2,217 us that the twelve runs simulate. At the
partition, 15 mutants that the unchanged ``stop_restart`` run used to fail at
its watchdog are now reported as hung, which counts as caught as well. The
survivors are the same as before at the partition, and only mutant 90 is left
at the top.
