Area by unit of both levels
===========================

Both levels were synthesized once more from commit 4930e3c, whose RTL and
constraints are those of the layouts in use, to show where the cells and
registers of each level sit. Each level ran with its own libraries, dont-use
list and constraints, as in the flow, but with every module kept as a level of
hierarchy and optimised across its borders, so each unit is measured in its own
context. The partition ran at the RTL's default of 8 meter contexts and again at
32 for the cost of a context, and the top ran with the four partitions as black
boxes. The constraints were read with their instance paths spelled for the kept
hierarchy, and every one of them matched. The target fails if one names
nothing, and it was seen to fail on a run whose paths were left as written. The
timing estimate misses 8 ns by 0.03 ns at the partition and 0.02 ns at the top,
against 0.03 ns and 0.06 ns for the flat synthesis, so the units were built to
the same clock.

The tables are written by ``make area-units`` into ``build/area/ringlet_port.txt``
and ``build/area/tonopah_mrb.txt``. Cells are standard cells without the SRAM
macros. Area with scan counts every flop at the LEF size of its scan twin, which
replaces it before placement (sg13g2_dfrbpq_1 at 48.99 um2 becomes
sg13g2_sdfrbpq_1 at 63.50 um2), as the outline does. The share is of the level's
cell area with scan.

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - area with scan (um2)
     - share
   * - rp_rx_check
     - 1,742
     - 393
     - 31,649
     - 37,353
     - 7.0%
   * - rp_rx_status_fifo
     - 107
     - 40
     - 2,547
     - 3,128
     - 0.6%
   * - rp_ingress
     - 1,945
     - 445
     - 34,963
     - 41,423
     - 7.8%
   * - rp_meter with rp_meter_bucket
     - 4,953
     - 435
     - 64,424
     - 70,738
     - 13.2%
   * - rp_config
     - 2,789
     - 598
     - 48,472
     - 57,152
     - 10.7%
   * - rp_egress, own logic
     - 1,111
     - 118
     - 14,325
     - 16,037
     - 3.0%
   * - rp_egress_lane, 2 instances
     - 5,198
     - 1,106
     - 90,838
     - 106,892
     - 20.0%
   * - rp_queue_desc, 4 instances
     - 1,963
     - 404
     - 34,212
     - 40,076
     - 7.5%
   * - rp_queue_port, 3 instances
     - 757
     - 227
     - 15,756
     - 19,051
     - 3.6%
   * - queue memory wrappers, 3 instances (3 SRAMs)
     - 288
     - 192
     - 10,097
     - 12,884
     - 2.4%
   * - rp_sched
     - 195
     - 38
     - 3,342
     - 3,894
     - 0.7%
   * - rp_shaper
     - 311
     - 39
     - 4,531
     - 5,097
     - 1.0%
   * - rp_tx_rewrite
     - 1,699
     - 323
     - 28,522
     - 33,211
     - 6.2%
   * - rp_mac_tx
     - 1,427
     - 297
     - 24,562
     - 28,873
     - 5.4%
   * - cdc_fifo_256x32, rx and tx (2 SRAMs)
     - 1,743
     - 538
     - 37,498
     - 45,307
     - 8.5%
   * - reset and bit synchronizers, clock mux and gate
     - 20
     - 12
     - 693
     - 867
     - 0.2%
   * - rp_port_ctrl
     - 129
     - 30
     - 2,390
     - 2,825
     - 0.5%
   * - rp_stop_detect
     - 21
     - 9
     - 535
     - 666
     - 0.1%
   * - rp_drop_events
     - 72
     - 27
     - 1,800
     - 2,192
     - 0.4%
   * - rp_status_sync
     - 146
     - 57
     - 3,536
     - 4,364
     - 0.8%
   * - partition level (port buffers, ties, inverters between units)
     - 309
     - 0
     - 2,003
     - 2,003
     - 0.4%
   * - sum
     - 26,925
     - 5,328
     - 456,695
     - 534,032
     - 100.0%

The transmit side (rp_egress with its lanes, descriptors, queue ports and
memory wrappers, rp_sched, rp_shaper and rp_tx_rewrite) holds 44.4% of the
partition's area with scan, the 8 meter contexts 21.9%, and the receive side
(rp_rx_check, rp_rx_status_fifo, rp_ingress and the rx FIFO) 19.6%.
Registers are 63% of the partition's area with scan.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - area with scan (um2)
     - share
   * - ahb_slave
     - 410
     - 106
     - 7,798
     - 9,337
     - 1.0%
   * - register_block
     - 1,395
     - 310
     - 24,941
     - 29,440
     - 3.2%
   * - config_relay
     - 205
     - 80
     - 5,084
     - 6,245
     - 0.7%
   * - forwarding_engine (4 SRAMs)
     - 1,880
     - 548
     - 39,496
     - 47,450
     - 5.2%
   * - frame_switch, own logic
     - 107
     - 8
     - 1,159
     - 1,276
     - 0.1%
   * - ingress_buffer, 4 instances
     - 13,044
     - 4,504
     - 304,159
     - 369,535
     - 40.3%
   * - egress_arbiter, 4 instances
     - 1,223
     - 380
     - 25,460
     - 30,975
     - 3.4%
   * - event_counters
     - 11,340
     - 5,848
     - 336,970
     - 421,855
     - 46.0%
   * - reset synchronizers and clock muxes
     - 12
     - 10
     - 530
     - 675
     - 0.1%
   * - partition level (port buffers, ties, inverters between units)
     - 78
     - 0
     - 610
     - 610
     - 0.1%
   * - sum
     - 29,694
     - 11,794
     - 746,206
     - 917,399
     - 100.0%

The switch's ingress buffers and the event counters hold 86.3% of the top's
area with scan. Registers are 82% of it.

Comparison with the flat synthesis
----------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - cells, flat
     - cells, by unit
     - registers, flat and by unit
     - area, flat
     - area, by unit
   * - partition
     - 26,757
     - 26,925 (+0.6%)
     - 5,328
     - 0.455 mm2
     - 0.457 mm2
   * - top
     - 29,219
     - 29,694 (+1.6%)
     - 11,794
     - 0.743 mm2
     - 0.746 mm2

Both runs keep the same registers, with the same names, at each level. The
extra cells are buffers and inverters at the kept borders: 168 more at the
partition, and 588 more at the top with 113 fewer other gates. Both
differences are well under 5%, so the unit figures can be added up to the
level.

Cost of a meter context
-----------------------

The difference between the runs at 32 and 8 contexts, divided by 24, gives the
cost of one context by unit. No other unit changes by more than 1.4 cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area with scan (um2)
   * - rp_meter with rp_meter_bucket
     - 573
     - 48
     - 8,149
   * - rp_config
     - 312
     - 65
     - 6,330
   * - partition level, inverters between the units
     - 28
     - 0
     - 154
   * - one context
     - 909
     - 113
     - 14,596

The 48 meter registers are the two 24-bit bucket levels. The 65 configuration
registers are the committed rate with its class bit (17), the peak rate and the
two bursts (16 each). The inverters at the partition level grow with the
contexts, so they lie on the settings between rp_config and rp_meter. At 8
contexts the contexts take 7,270 cells and 116,800 um2 with scan. Of the rest,
rp_meter keeps 373 cells and rp_config 294 that do not grow with the contexts.

Comparison with the requirements' estimates
-------------------------------------------

The specification (section Area and utilization) estimates 27,000 cells for a
partition at 32 contexts and 20,000 for the top, and a block about 45% smaller
at 8 contexts, which its linear model of 51,200 + 2,400 x METER_CONTEXTS cells
for the block puts at about 600 cells a context. The figures below are by unit,
from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - measured
   * - cells of one meter context
     - 600
     - 909
   * - partition outside the meter contexts
     - 7,800 (27,000 less 32 x 600)
     - 19,655 (26,925 less 8 x 909)
   * - partition at 32 contexts
     - 27,000
     - 48,735
   * - partition at 8 contexts
     - 12,600
     - 26,925
   * - top
     - 20,000
     - 29,694
   * - block at 8 contexts
     - 70,400
     - 137,394
   * - block at 8 against 32 contexts
     - 45% smaller
     - 39% smaller (224,634 at 32)

A context costs half as much again as the estimate, but the larger miss is the
logic outside the contexts, two and a half times the estimate at each
partition. There the transmit lanes, descriptors and rewrite, the MAC
transmit buffer, the two clock-crossing FIFOs, and the receive header check and
ingress queue come to 15,717 cells. At the top, the 96 counters of 48 bits and
the four 12-word ingress buffers are 82% of the top's cells. Because the fixed part is large, the
contexts are a smaller part of the block, and going from 32 to 8 contexts saves
39% rather than 45%.

What the registers hold
-----------------------

The largest units, by what their registers hold, are the following.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - what they hold
     - kind
   * - rp_egress_lane, 2
     - 1,106
     - Each lane keeps a ring of five 67-bit words (670 bits over both lanes),
       the oldest word with its 32-bit frame label (198) and two more frame
       labels (128), with the position, TTL and word counts of the frame being
       written.
     - buffer
   * - rp_config
     - 598
     - 65 setting bits a context (520 at 8 contexts), the register read word
       (32), the access being served (address, data, valid and write, 29) and
       the shaper burst (16).
     - configuration copies
   * - cdc_fifo_256x32, 2
     - 538
     - Each FIFO has a prefetch of four 32-bit words (128), the macro's read
       register (32), and 9-bit binary and Gray pointers on both sides with
       their two-stage synchronizers.
     - buffer and crossing
   * - rp_ingress
     - 445
     - A queue of four 66-bit words toward the switch (264), the word on the
       switch port (64), the half word being packed (32) and three 11-bit
       lengths.
     - buffer and pipeline
   * - rp_meter with rp_meter_bucket
     - 435
     - Two 24-bit bucket levels a context (384 at 8 contexts), the two 20-bit
       charges of the frame being colored (40) and the color.
     - state of each context
   * - rp_queue_desc, 4
     - 404
     - Each class queue keeps four 11-bit frame lengths (176 over all four),
       11-bit tail, head and unread positions (132), complete and abort flags
       and its word counts.
     - descriptors
   * - rp_rx_check
     - 393
     - Eight 34-bit header words held until the frame is accepted (272), a
       two-entry skid buffer of 34-bit words (68) and the header CRC (16).
     - buffer
   * - rp_tx_rewrite
     - 323
     - Three 66-bit words, one for each read credit (198), the frame's rewrite
       information (44), the word toward the transmit FIFO (32) and the CRC (16).
     - buffer
   * - rp_mac_tx
     - 297
     - Six 36-bit prefetch words, which keep the next frame's LEN known (216),
       the MAC output word (32) and the word counts (27).
     - buffer
   * - queue memory wrappers, 3
     - 192
     - The 64-bit read register behind each queue SRAM.
     - pipeline
   * - event_counters
     - 5,848
     - 96 counters of 48 bits in a ring of registers that turns past one adder
       (4,608), the pending counts (7 bits for each of 64 frame and drop
       counters, 18 bits for each of 32 byte counters, 1,024), the event
       samples at the centre (128) and the 48-bit snapshot word.
     - counters
   * - ingress_buffer, 4
     - 4,504
     - Each buffer stores twelve 67-bit words (804, 3,216 over all four), six
       13-bit frame slots and six 13-bit decision slots (156), the input
       register (81), the 48-bit address under lookup (48) and its pointers.
     - buffer
   * - forwarding_engine
     - 548
     - The seven stages of the lookup (three 48-bit address stages, port, TTL
       and station fields), the table access words (64 in, 64 out) and the read
       registers of its four memory wrappers (192).
     - pipeline
   * - egress_arbiter, 4
     - 380
     - The switch stream register toward each partition (64 data bits, 11 LEN,
       8 TTL, class and flags, 95 bits a port).
     - pipeline
   * - register_block
     - 310
     - The remap and topology words being written (96), the counter snapshot
       (48), read and write words (64), the configuration bus request and the
       table indexes.
     - configuration path

The largest register groups at each level, by area with scan, are listed
below.

.. list-table::
   :header-rows: 1

   * - level
     - register group
     - bits
     - area with scan (um2)
   * - partition
     - lane rings, ``u_egress.g_lane[*].u_lane.buffer``
     - 670
     - 42,548
   * - partition
     - header queue, ``u_rx_check.queue_entry``
     - 272
     - 17,273
   * - partition
     - ingress word queue, ``u_ingress.queue_entry``
     - 264
     - 16,765
   * - partition
     - MAC prefetch, ``u_mac_tx.buffer``
     - 216
     - 13,717
   * - partition
     - rewrite word buffer, ``u_egress.u_rewrite.buffer``
     - 198
     - 12,574
   * - top
     - ingress buffer words, ``u_frame_switch.g_source[*].u_buffer.g_word[*].entry``
     - 3,216
     - 204,229
   * - top
     - counter ring, lower halves, ``u_event_counters.g_ring[*].low_value``
     - 2,304
     - 146,313
   * - top
     - counter ring, upper halves, ``u_event_counters.g_ring[*].high_value``
     - 2,304
     - 146,313
   * - top
     - pending counts, ``u_event_counters.g_counter[*].pending``
     - 1,024
     - 65,028
   * - top
     - frame slots and decision slots, ``u_frame_switch.g_source[*].u_buffer.frame_store`` and ``decision_store``
     - 624
     - 39,626

The bucket levels of the meter follow the five partition groups, at 192 bits
each for the committed and the peak buckets.

Not measured
------------

The figures are synthesized cells. Buffers of the timing repair, the clock trees
and the hold cells that the layout adds are not split by unit. The border
grouping decides where a buffer between two units is counted, which moves at
most the 168 and 588 cells above. The run at 32 contexts serves only the cost
of a context and was not placed.
