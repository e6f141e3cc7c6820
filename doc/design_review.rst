Tonopah-MRB design review
=========================

Before design work began, concrete cases were worked step by step through the
plan of Tonopah-MRB, as the requirements and the plan gave it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Findings R1 to R13
came from that review, findings R14 to R20 from writing the specification, and
findings R21 to R26 from a second review of the plan, made the same way,
findings R27 and R28 from the netlist simulations, finding R29 from the
first full pass of the layout, findings R30 to R33 from a review of the
area plan (Tonopah-MRB specification, Area and utilization) and of the
narrowed counters that it made, and findings from R34 on from an independent
review of the changed area plan of release 2.0 (clock-gated banks and latch
files), made with only the requirements and the changed plan. Findings R49 to
R52 came from reading the RTL of release 2.0 against the interface, and led
to a review of every reset's assertion at both levels.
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
     - See R22, which drops such a frame at the egress port while the shaper holds its queue, so that the source is not held back.
     - shaped_drop, shaper
   * - R20
     - The interface left open the drop cause of a frame that ends inside its header, the order of the HEC and length checks, writes to RO registers and reads of WO registers, and listed only 0x43 and 0x53 of the eight unused drop counter numbers.
     - minor
     - The Tonopah-MRB interface now states each of them.
     - header_errors, ahb_regs
   * - R21
     - Ring B unwrapped, a group frame from ring A flooded on ringlet 0 with TTL 15. The link between stations 2 and 3 fails while the frame is queued or on the ring, station 2 wraps it, and it reaches port 3 after four hops with TTL 11. With ring B now wrapped and FLOOD_SEL naming ringlet 1, port 3 floods it back to ring A, because its TTL was chosen under the old wrap state and nothing recognized the bridge's own frame.
     - serious
     - Header word 3 bit 21 is the bridged mark. The rewrite sets it on every forwarded frame, under the new HEC, and the forwarding engine drops every received frame that carries it and counts it as returned (0x50 + 4*N + 3).
     - returned_frames, remap_flood_wrap
   * - R22
     - Port 2's fair rate at 25 Mb/s while port 0 sends class C for port 2 among class A for idle port 3. Queue C at port 2 fills, the next class C frame waits for space at the lane, and the switch holds port 0, so class A to port 3 falls to a tenth. At a fair rate of 0 port 0 stops.
     - serious
     - While the shaper holds, the egress port refuses a B-excess or C frame whose region does not fit its queue at once. The lane discards it at full rate without raising ``egr_full`` and counts it on ``evt_drop`` bit 3 (0x40 + 4*N + 3). Every other frame still waits.
     - shaped_drop, shaper
   * - R23
     - Ring B wrapped between stations 4 and 5 with the bridge at station 0. A flood sent on ringlet 0 visits 1 to 4, wraps and is stripped before it passes the bridge again, so stations 5 to 15 never get it. A longer TTL would let port 3 take the frame back to ring A.
     - moderate
     - The wrapped flood counts of station 255 cover the whole wrapped loop (up to 2*(stations-1), at most 255), and the flood passes the bridge's own MAC as transit traffic. The copy that the bridge's port takes carries the bridged mark of R21 and is dropped. The hardware is unchanged apart from R21.
     - returned_frames, with ring B wrapped and whole-loop flood counts
   * - R24
     - Two lanes wait for one class queue whose four descriptors are taken. Reservation went by lane number, so when a descriptor freed, lane 0 won even if lane 1 had waited longer, and a stream of short frames on lane 0 could keep a long frame on lane 1 out. Regions are reserved before their words are free, so the word-space starvation of the review's case does not arise, and with the long frames on lane 0 it held.
     - moderate
     - Regions are reserved in the order in which frames began to wait, lane 0 first only when both begin in one cycle. The contention run checks the frames and bytes of each source against a floor.
     - contention
   * - R25
     - ``core_rst_n`` alone, or a stop declared as the clock returns, with the MACs in mid-frame. The controller's ``rclk_run`` cleared ``mac_rx_ready`` and ``mac_tx_*`` through an asynchronous reset at any point of the rclk cycle, which breaks the MAC's 5.1 ns input budget in about 40% of cases. Timing analysis does not time that path.
     - serious
     - ``rclk_run`` passes a two-flop synchronizer on rclk before it drives the ringlet reset synchronizers. The MAC-facing registers are cleared asynchronously only by ``rrst_n`` and otherwise on the next rclk edge. The controller releases the request only after three rclk edges that it has seen through the stop detector.
     - mac_edges, with an assertion that the MAC outputs change only on rclk edges; resets; stop_restart
   * - R26
     - rclk0 stops after word 10 of a 400-word receive frame, and its MAC resumes at word 11 when the clock returns. After a detected stop the port wants a new sof, and discarding the other 390 words takes 624 core cycles, past the 300-cycle restart target. On transmit the MAC sees a second sof without an eof. ``port_up`` was low for only about 6 rclk edges after the return, too short for a MAC to see reliably.
     - moderate
     - The interface gives the MAC its rule: it synchronizes ``port_up`` with two flops and abandons its frames in both directions when it sees it low. The restart holds the datapath in reset for 32 cycles, which keeps ``port_up`` low for at least 26 rclk edges after the return. The receive side discards words outside a frame and counts nothing.
     - mac_edges, stop_restart
   * - R27
     - A scan shift through the partition's netlist. The reset synchronizers' own flops were cleared by their reset inputs, and three of those inputs (the controller's datapath and ringlet requests) come from registers that shift, so a shifted 0 cleared the synchronizer flops in the middle of the chains and corrupted 12 of the 16 partition chains at the top.
     - serious
     - Each reset synchronizer's flops are cleared by ``arst_n | scan_mode``, so no reset moves while the chains shift.
     - scan shift simulation of both levels (``make scan-shift-ringlet_port``, ``scan-shift-tonopah_mrb``)
   * - R28
     - A four-state simulation of the top's netlist from power-up. The AHB state machine took its reset on the clock edge only, so a power-up state of DATA with ``phase_in_reset`` set held HREADYOUT low through reset and, after the release, started an access that no master had issued.
     - serious
     - ``hresetn`` clears the state machine at once. Its release needs no synchronizer, because the master leaves reset on the same ``hresetn`` and the registers' inputs equal their reset values at the first edge after the release.
     - four-state simulation of the top (``make four-state-tonopah_mrb``); ahb_regs; resets
   * - R29
     - The 62% outline at 8 contexts, with the five macros of a partition taking 0.59 mm2 and those of the whole die 2.74 mm2. Utilization was read as cells and macros over the core, which put a partition's standard cells at 52% of the area that its macros and their halos leave, and the die at 9.56 mm2. A start utilization is a routability figure for the standard cells, and on this die the macros take about 40% of the area.
     - moderate
     - Utilization is the standard-cell area, scan flops included, over the core less the macros and their keep-out halos (Tonopah-MRB specification, Area and utilization). The outline script sizes each level's core that way, and the same netlists give a 62% outline of 8.34 mm2. The 7.0 mm2 ceiling and the 62% start are unchanged.
     - the outline script (``make outline``) and the floorplan check (``make check-floorplan``)
   * - R30
     - The Area plan prices an 8-word switch input buffer on a 10-cycle lookup from four engine stages instead of seven. Three fewer stages take a sof's wait from 15 cycles to 12, not 10, and seven is the least that holds two table reads of two cycles each with their addresses from registers (SRAM read path). The lookup time does not set the store either. Back-to-back 24-byte frames reach the switch every 9.6 core cycles, and at the ringlet rate the next frame's words arrive after the stall has been sampled, so a second lookup of one source starts only when the stall threshold lies above one frame of 3 words. With such frames on all four ports, the RTL with an 8-word store (stall at 4) held 10.0 Gb/s and with 7 words fell to 6.0 Gb/s. The Switch section also gives 16 words, and two sections a lookup of about twelve cycles, against 12 words and 15 cycles in the RTL.
     - minor
     - The store is sized by the lookups of one source that overlap. At 12 words (stall at 8) three overlap, about one decision every 5 cycles against 9.6, which leaves room for a table command that holds the grants for a few cycles. An 8-word store needs no engine change and saves about 0.12 mm2, but two lookups give one decision every 7.5 cycles, and it falls below the ringlet rate once a sof waits more than about 19 cycles. The store stays at 12 words, and the Area plan row, the Switch section and the lookup figure are corrected to 12 words and 15 cycles.
     - workload, whose window of back-to-back 24-byte frames fails under 10 Gb/s with a 6-word store (R31)
   * - R31
     - The workload run is the only run that measures throughput, and its frames are of mixed length, with 40% from 24 to 128 bytes. No run sends back-to-back 24-byte frames on all four ports, which load the switch input buffers and the forwarding engine the most (four lookups in 9.6 cycles). With a 6-word store every one of the twelve runs passes and the workload reports 10.0 Gb/s, while such frames then give 5.6 Gb/s. The RTL as it stands holds 10.0 Gb/s with them.
     - moderate
     - The workload run adds a window of back-to-back 24-byte frames on all four ports after its mixed window and fails under 10 Gb/s in either. The bench already has its twelve runs, so the window goes into the workload run rather than a new one.
     - workload, with a window of back-to-back 24-byte frames on all four ports after its mixed window
   * - R32
     - Each counter is kept in two halves with a registered carry, bits 19:0 and the bits above them. No run counts past 2^20 (a byte counter reaches tens of kilobytes at most), so the carries, the upper halves and CNT_HI are always 0 in the bench. With the frame ring's carry held at 0 every one of the twelve runs passes, while each frame counter would then wrap at 1,048,576, after 13.4 ms of header CRC drops at 78.13 million a second and well inside the 30 s polling rule.
     - moderate
     - A short simulation of the counter unit alone, as a script of the project, drives random events at full rate with runs of one class at one event a cycle (64 frames, or 32 x 2,047 bytes, between two visits), takes snapshots with and without clear in every phase of the rings, and checks them against a model for 5 million cycles, so that byte counters pass bit 32. It must fail with the carry held at 0. The RTL passes such a simulation (192,851 snapshots, 63,247 with clear, 45,473 with an event in the cycle of the flush and 2,397 above bit 31, no mismatch), and it fails with the carry held at 0.
     - the counter unit simulation (``make counter-unit``), and ``make counter-unit-broken``, which must fail with the frame ring's carry held at 0
   * - R33
     - A rate write takes effect in the refill of the next cycle, but the refill that carries a frame's deduction uses rate - 256*L as registered at the compare, with the old rate. Tc at 6,144 with CIR 0 and CBS 1,600, and a 24-byte green frame compared in the cycle in which CIR is written to 0xFFFF. The interface gives Tc 65,535 after the charge and 327,675 when the next frame is compared 6 cycles later, the RTL 0 and 262,140, so a 1,100-byte frame (281,600) is then yellow instead of green. The bucket stays one refill behind until it is cut to its burst.
     - minor
     - Tonopah-MRB interface, Metering, states that the refill that takes a frame's deduction uses the rate as it stood at the frame's compare, as the RTL does, because a rate write meets that one cycle only by chance. Forming the deduction in the charge cycle instead would put a rate select and a subtraction in front of the bucket adders. The meters run adds a rate write swept through a coloring, as the burst cut of R14 is.
     - meters, with a CIR write swept through a coloring
   * - R34
     - A bank's load condition changes in the cycle in which a stall starts or ends. The gate samples its enable while the clock is low and passes or blocks the edge that ends the cycle, the edge at which the hold multiplexer chose before, so the stall and the three words in flight behave as before. The plan called the enable a full-cycle path, but it ends at the gate's clock pin, which is earlier than the bank's registers by the gate and its subtree.
     - minor
     - The Area plan states the enable's budget: the period less the uncertainty, the gate's setup and the difference between the gate's and its registers' clock arrival. Static timing checks it at the gate's own setup and hold arcs at every corner.
     - slack (the gates' setup and hold arcs at three corners); contention, whose stall toggles under load
   * - R35
     - The port's root gate closes, or rclk stops, in the cycle after a bank enable. The datapath reset asserts first, so a load at the suppressed edge was for registers being cleared, and the first edge after the clock returns is a reset edge. Worked through and found sound.
     - none
     - None needed.
     - stop_restart, on the RTL and on both netlists (gatesim)
   * - R36
     - A bank that is cleared synchronously (``mac_rx_ready`` and the MAC transmit outputs after the port controller's reset) would keep its value through the stop if its gate's enable held only the functional loads, and the port would accept a transfer in reset.
     - minor
     - The Area plan states that a synchronous clear is a load condition of its bank. ``mac_rx_ready`` and ``mac_tx_valid`` stay on the ungated clock with their clears, and the gate of the MAC transmit word opens for the ringlet reset as well as for a send.
     - mac_edges and stop_restart, on the RTL and on both netlists
   * - R37
     - A latch word written in cycle t and read in cycles t and t+1, at the slow and fast corners. A reader in t captures the old word, one in t+1 the new word, as with flops. The write stage launches at the opening edge, so timing borrows at every latch input, and the plan gave no bound for it or for the read path that follows.
     - minor
     - The constraints bound the borrow at 2.0 ns (a quarter of the core period) with ``set_max_time_borrow``, so a write path that needs more fails setup, and each read path keeps the rest of the cycle. Hold after the closing edge has half a period.
     - slack (setup and hold at three corners with the bound); bench and gatesim
   * - R38
     - A latch word's gate that also opened in reset (``enable || !rst_n``, as the flop banks' gates do) would be open at the first edge after the release, while RESET_B rises, and load the write stage's stale contents into every word. Unwritten words would then hold data of the old epoch instead of zero after a restart.
     - serious
     - A latch file's word gate takes the write enable alone, which is low in reset, and the latches are cleared by RESET_B. The Area plan states this. The partition's latch files are built that way.
     - four-state simulation of both levels from an unknown state through reset; stop_restart; gatesim
   * - R39
     - A port stopped mid-frame with words in a latch file. RESET_B clears every word at once, the pointers reset, and no unwritten word is read after the restart. Settings held in latches must survive a stop, so they must sit on the always-on clock and reset.
     - minor
     - The meter settings' latch file is in rp_config, on the partition's always-on clock and reset, as their flops were. The Area plan states the rule.
     - stop_restart; meters; ahb_regs (meter words read back after port stops)
   * - R40
     - Scan around the gated banks and the latch files. In shift every gate is open and every latch follows its write stage, which is in a chain, so the latches hold known values at the end of a shift and no unknown value reaches a flop in capture. The coverage that the latch cells themselves lose, and the shift power with every latch and its read logic toggling, were not stated.
     - minor
     - The Area plan states that the latch cells are tested by the chip's functional patterns, not by scan. No fault coverage figure is made by this project (no test pattern generator is part of the flow), and shift power is not estimated; both are listed as open.
     - scan shift simulation of both levels (``make scan-shift-ringlet_port``, ``make scan-shift-tonopah_mrb``)
   * - R41
     - A configuration write whose word gate enable were decoded from the ``cfg_*`` pins in the same cycle would end at a gate, not at a register, against the boundary rule.
     - minor
     - The meter settings' gates decode the partition's own request registers, so the boundary is sampled into registers as before. A rate write takes effect in the cycle after the write, as with flops.
     - meters, with a rate write swept through a coloring (R33); ahb_regs
   * - R42
     - A latch word read on another clock could sample the open latch while the write stage changes.
     - minor
     - No latch file is read on a clock other than its write stage's. Each of the five partition files is written, gated and read on one clock (clk_core or rclk). The Area plan states the rule.
     - crossings (every crossing's structure); the RTL review of each file listed in the Area plan
   * - R43
     - The fair-rate and wrap crossing keeps its 16-cycle rule: 12.8 + 38.4 + 32 + 16 = 99.2 ns, 13 core cycles against 16. Gating adds no register, but a gated register of the crossing must stay within the rclk skew.
     - minor
     - Crossing registers stay flops, and the clock targets (rclk skew 0.5 ns, clk_core window 0.7 ns) count every register, gated or not.
     - clocks (skew and insertion of every register), crossings, the crossing's RTL assertion
   * - R44
     - Counters at full load if their values were held in a latch file: one write stage serves one write a cycle, so the two rings would need two files, and a snapshot would have to be taken as each counter passes its adder.
     - none
     - The counters stay in flops, so nothing changes.
     - counter unit simulation (``make counter-unit``)
   * - R45
     - The switch store at 8 words with back-to-back 24-byte frames on four ports. The recorded failure (9.9935 Gb/s, ready falling after 272 words against 278) follows from the stall at 4 free words. The Switch section still gave 16 words.
     - minor
     - The store stays at 12 words, and the Switch section now gives 12.
     - workload and contention
   * - R46
     - The Area plan's estimates could not reach the budget: removing every hold multiplexer saves at most about 0.5 mm2 and leaves the block over 2.12 mm2 of cells, so latch files had to save at least 0.4 mm2 more.
     - serious
     - The Area plan gives each change with its measured figure, and the outline is derived from the measured netlists. Where 62% still exceeds 7.0 mm2, the outline takes the utilization that the changes need within the floorplan check's tolerance.
     - the outline script (``make outline``), the floorplan check (``make check-floorplan``), goals
   * - R47
     - The keep-out area appeared as 3.019, 3.068 and 3.176 mm2 in three places.
     - minor
     - The Area and utilization section gives the fitted figure, 3.068 mm2, once.
     - the outline script
   * - R48
     - The plan did not state the gating checks, the trees' targets with the gates included, a pulse width check at the latch enables, equivalence through the gates and latches, or gate-level simulation with delays.
     - minor
     - The Area plan states each. Sign-off's slack and clocks checks cover the gates' arcs, insertion and skew at three corners. Equivalence compares the latches as latches. Gate-level simulation runs without delays, and a simulation with delays is not made (open).
     - slack, clocks, equiv, gatesim
   * - R49
     - Fair rate 0 from reset with SHAPER_BURST at 0x0640. The bucket starts full, and the shaper's start enable tested only the bucket, so up to SHAPER_BURST bytes and one frame of queues 2 and 3 left at a fair rate of 0 after every reset and restart.
     - serious
     - The start enable also needs a non-zero fair rate, as the holding state already did.
     - partition bench run ``shaper_zero_rate``; shaper
   * - R50
     - A refused 1,600-byte B-excess frame sent at the lane rule's full rate. The lane's oldest-word register refilled from the input only while the ring was empty too, so a word that came with a pop waited a cycle, the lane held two words and raised ``egr_full``, and every stream took about 0.6 words per cycle.
     - serious
     - The head refills from the input whenever the ring is empty. The ring's write enable still ignores the pop, and a word that the head takes is written to a free slot that the pointer does not count.
     - partition bench run ``refused_rate``; workload, contention (Switch fill)
   * - R51
     - ``hresetn`` alone a few hundred picoseconds before the launch edge of a write, and ``core_rst_n`` alone while a read waits. Registers of one reset sampled registers that the other reset cleared between edges, so the request toggle could flip with part of the previous access's fields, or a read could end OKAY with data that the reset was clearing.
     - serious
     - ``hresetn`` and the core reset as seen on hclk pass two-flop synchronizers that assert on hclk edges. Only HREADYOUT and HRESP, which no register samples, follow ``hresetn`` at once. The core side's read data has no reset, and the acknowledge is taken one edge after its synchronizer, so that ``core_ready`` falls first.
     - crossings (reset rows), resets, ahb_regs; Tonopah-MRB specification, Resets
   * - R52
     - ``rrstN_n`` alone just before the rclk edge that pushes a frame's last word. The header check cleared at once, while the FIFO write sides that it drives through logic follow only the controller, so a write pointer could advance with cleared or mixed data and a cut frame reach the far ring.
     - serious
     - ``rrst_n`` reaches the header check and MAC transmit through a two-flop synchronizer on rclk, and they follow the MAC pins by their own copies of ready and valid. Frame status and drops wait two and one edges, so that an ``rrst_n`` in the cycle after them still cancels them.
     - crossings (reset rows), partition bench run ``reset_cut``, resets, stop_restart
   * - R53
     - ``hresetn`` alone 1 to 15 ns after the address phase of a write, with a master that drives HTRANS IDLE and HWDATA 0 as soon as it enters reset. The AHB state machine, which sees ``hresetn`` through its edge synchronizer, launched the write at the next edge with the master's reset data, and the register read 0 afterwards.
     - serious
     - The register decode takes ``hresetn`` through a two-flop synchronizer on clk_core, bounded to 4.0 ns from the pin, and drops a request that finds it low. Every access that sampled the bus after ``hresetn`` fell is dropped, with no cycle added to an access. A MAC that clears its outputs at once on ``rrstN_n`` needs no rule either, because the reset cancels the frame of any word taken as they change.
     - AHB reset bench run ``hresetn_cut``, partition bench run ``mac_reset_window``, crossings (``hresetn`` row), meters
