Tonopah-MRB design review
=========================

Before design work began, concrete cases were worked step by step through the
plan of Tonopah-MRB, as the requirements and the plan gave it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Findings R1 to R13
came from that review and findings R14 to R20 from writing the specification.
Each fix is part of the Tonopah-MRB specification or the Tonopah-MRB interface,
and no target was eased. The last column names the testbench run, script or
flow step that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Back-to-back 1,600-byte class A frames to one port. Each frame takes 200 of queue A's 256 words and becomes visible only at its last word, so the next one finds 56 free words and is dropped. Any class A stream of frames over 1,024 bytes (128 words) runs at half rate.
     - serious
     - The unread words of the frame being sent count as space, a frame is written word by word as space frees, and a frame waits at the switch while its egress port is up instead of being dropped.
     - workload, with runs of 1,600-byte class A frames on every port and no drop counted
   * - R2
     - Fair rate at 10% with green and yellow class B frames in one queue. A held excess frame at the head blocks the committed frames behind it, which then get the fair rate and are dropped.
     - serious
     - The class B macro holds two rings of 256 words, committed and excess, and the shaper holds only the excess ring and class C. Green and yellow frames of one context may leave out of order.
     - shaper
   * - R3
     - The far-ring station was a 48-bit address, so a remap entry needed 48 + 48 + 2 bits in 64.
     - serious
     - The entry holds an 8-bit far-ring station number into the far ring's topology and wrap table, and the rewrite changes only TTL, RI and FL.
     - remap_flood_wrap, with two stations that share a set index and low address bits
   * - R4
     - Ring B wrapped. A flood from ring A sent on ring B runs the wrapped loop, passes the bridge on the other ringlet and returns to ring A.
     - serious
     - The TTL of every forwarded frame comes from the far ring's topology and wrap table, so the frame is stripped before it reaches the bridge again, along the wrapped loop while that ring is wrapped.
     - remap_flood_wrap, with the ring model returning every copy that its TTL allows
   * - R5
     - Two 32-bit AHB writes about 10 core cycles apart replace a 64-bit remap entry, and lookups in between see the new key with the old far station.
     - moderate
     - A staging register collects the entry and one macro write stores it. Wide counters are read through a snapshot.
     - remap_flood_wrap, rewriting an entry under full-rate traffic, and ahb_regs
   * - R6
     - The controller's rclk-side reset also held the toggle that the stop detector watches, so a stopped port never saw its clock return.
     - serious
     - The toggle is reset only by ``rrst_n`` through the port's rclk reset synchronizer.
     - stop_restart, resets, and the four-state simulation script
   * - R7
     - ``rrst_n`` alone in the middle of a frame cleared the receive FIFO's write pointer at once, and the core side replayed old words to a running port before the clamp.
     - serious
     - The FIFO pointers, event crossings and fair-rate crossing are cleared only by the controller, after the clamp. ``rrst_n`` clears the rest of the rclk side and stops the toggle, so it is handled as a stop.
     - resets, with ``rrst_n`` of each port in each cycle of a frame under full load, frame_errors 0
   * - R8
     - Ports 0 and 1 both start 1,600-byte frames for port 2. With frame-level arbitration the loser waits 400 rclk cycles and its receive FIFO fills although queue B has room.
     - serious
     - Each egress port takes one frame from each of its two sources at once, interleaved by word, each into its own region, and an aborted frame's region is skipped.
     - contention
   * - R9
     - A header with a good CRC, LEN of 24 and an end after 1,600 bytes overwrote queued frames, because the FIFOs carry no framing flags.
     - moderate
     - The header check drops a LEN outside 24 to 1,600, cuts or pads a frame whose end disagrees with LEN, and marks it bad through the status FIFO so that the egress rolls it back.
     - header_errors
   * - R10
     - Macros take 2.74 mm2 and logic is estimated at 2.0 to 2.8 mm2 at 32 contexts, so 62% needs 7.65 to 8.94 mm2 against the 7.0 mm2 allotted.
     - serious
     - ``METER_CONTEXTS`` is set at the first synthesis nearest 128,000 cells as far as the flat 62% outline stays within 7.0 mm2, and any cell shortfall is reported with its cause.
     - trial synthesis and placement, floorplan check script
   * - R11
     - Partition registers near 4.8 ns of clk_core latency and the top's own registers near 2.2 ns give 2.6 ns of flat skew while each level meets 0.7 ns alone.
     - serious
     - One latency window for every clk_core register and SRAM clock pin of both levels, at most 0.7 ns wide and ending by 5.1 ns. The top pads its own sinks to the partition's view latency.
     - flat timing script, at the slow and fast corners
   * - R12
     - The queue macros take 2,353 um of a partition's south edge of at most 2,646 um, so a clk_core pin in the middle of that edge lay over a macro.
     - moderate
     - Every south-edge pin sits in the open east end, and no pin lies within a macro's span or halo.
     - floorplan check script, partition global routing overflow
   * - R13
     - With cells at twice the estimate, the size check's ceiling of 1.5 times cells passed three times the estimate.
     - moderate
     - Cells are set so that the ceiling is twice each level's estimate.
     - size check of the sign-off, on the first synthesis of each level
   * - R14
     - Tc full at 1,600 bytes and a 1,600-byte frame compared green. In the same cycle CBS is written to 100. The next refill cuts Tc to 25,600, and the deduction of 409,600 wraps the 24-bit bucket to about 16.4 million, so the context runs green until it drains.
     - moderate
     - A deduction holds the bucket at zero.
     - meters, with a burst lowered in the cycle of a coloring
   * - R15
     - A write completes with request and acknowledge toggles both at 1. hresetn clears the request toggle to 0, and the core side takes the change as a new access and repeats the held write. A core reset alone clears the core side's toggles while the request is 1, with the same result.
     - serious
     - The request toggle and its held fields are cleared only with the core reset as seen on hclk, which asserts at once. After hresetn the slave takes no transfer until its synchronized acknowledge equals its request.
     - resets, with each reset in each cycle of an AHB crossing
   * - R16
     - In shift mode the port controller's flops are on a chain. As data shifts through them, the datapath and rclk-side resets pulse and clear flops on the chains, so no chain shifts intact.
     - serious
     - Every reset made by logic passes a reset synchronizer of its clock, which ``scan_mode`` holds off like the input resets.
     - scan shift simulation script
   * - R17
     - Runt frames of one word (sof and eof together) in consecutive rclk cycles. A toggle per drop flips every 12.8 ns, and a two-flop synchronizer sampling every 8 ns can resolve one value late and merge two flips, so drops go uncounted.
     - minor
     - Each drop cause crosses as a Gray-coded count, which the core side differences.
     - header_errors, with back-to-back runt frames
   * - R18
     - Four configuration buses from the west end need about 310 wires along the spine. Past the remap and topology macros, which block Metal1 to Metal4, about 430 horizontal tracks remain, most of them on Metal5, so the bus would fill over 70% of them for 1.2 mm.
     - moderate
     - One configuration bus runs to the switch centre, where it is registered and split into the four partitions' ports. One AHB access is handled at a time, so sharing costs nothing.
     - global routing of the top in the flow, with no overflow
   * - R19
     - Port 2's fair rate at 1% while port 0 sends class C to port 2 and class A to port 3. Queue C at port 2 fills, the next class C frame waits at the switch, and port 0's class A frames for port 3 wait behind it.
     - moderate
     - None. The switch holds frames back rather than drop them at a running port, and each port's receive path is a single FIFO. The interface now states this behaviour.
     - shaper, with traffic from the shaped port's source to the other egress port
   * - R20
     - The interface left open the drop cause of a frame that ends inside its header, the order of the HEC and length checks, writes to RO registers and reads of WO registers, and listed only 0x43 and 0x53 of the eight unused drop counter numbers.
     - minor
     - The Tonopah-MRB interface now states each of them.
     - header_errors, ahb_regs
