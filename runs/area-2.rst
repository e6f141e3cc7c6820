Storage built for area: clock-gated banks and latch files
=========================================================

Release 2.0 changes how the block's storage is built, with the same function,
interface and testbench (Tonopah-MRB specification, Area plan). Each change was
measured by synthesis of its level, and where the clock tree changes the
picture, by the cell area of the layout after the tree. Figures are cell area
with scan, as the outline counts it (every flop at the size of its scan twin).

.. list-table::
   :header-rows: 1

   * - change
     - level
     - synthesis (mm2)
     - after the clock tree (mm2)
     - outcome
   * - clock-gated banks, 131 gates
     - partition
     - 0.533 to 0.470
     - 0.584 to 0.533
     - made
   * - clock-gated banks, 148 gates beside the store's 48
     - top
     - 0.827 to 0.802
     - 0.938 to 0.986
     - not made
   * - latch files: egress lane rings, meter settings, receive check queue, ingress queue, MAC transmit buffer
     - partition
     - 0.470 to 0.421
     - not measured apart
     - made
   * - latch files: switch store, frame and decision slots of the four ingress buffers
     - top
     - 0.827 to 0.715 (with the multiplexers kept elsewhere)
     - not measured apart
     - made

The top's gated banks lost their gain in the tree. Each small bank needs a
subtree of its own, and the top's clock buffers went from about 29,000 to
53,000 um2. Several of those banks also held an asynchronous reset behind a
gate that stayed shut in reset. From a random power-up state the register map
then read back stale values: ahb_regs failed under gate-level simulation from
seeds 1 to 3, and the same RTL failed with a random initial state. The top
went back to its hold multiplexers, and all twelve runs pass from a random
initial state. The partition's gates open while their reset is asserted, and
its gate-level simulation passes from the same seeds.

The latch files were first tried on the egress lane rings (record latch-1).
In each file a word's clock gate opens its active-high latches for the high
phase after the write, fed from a write stage of flops. The files that the
flops held without a reset use the kit's latch without a reset pin. With a
reset pin tied high, the switch stores took their constant from about 30 tie
nets of some 130 loads each, running through the store at the die centre, and
detailed routing of the 7.0 mm2 trials stopped at 700 to 1,500 violations
there.

Two of the partition's gated banks went back to the ungated clock. They
sample the MAC pins, and with the receive check's queue in a latch file the
tree put skid entry 1 0.75 ns after the mean of the port registers, against
the port's 0.5 ns skew budget (sign-off clocks check,
port_skew/func/slow/rclk). The MAC transmit word followed, as the Area plan
states for every register that faces the MAC.

The switch input store stays at 12 words. At 8 words the top-level bench
fails: back-to-back 24-byte frames give 9.9935 Gb/s, and under contention
``mac0_rx_ready`` falls after 272 words where the bench expects 278.

Checks made on the changed RTL
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top-level bench, both levels' RTL
     - 20 of 20; all twelve runs also pass from a random initial state (seeds 2 and 4)
   * - partition bench
     - 16 of 16
   * - counter unit (``make counter-unit``)
     - PASS, 118,196 snapshots, no mismatch
   * - equivalence of each synthesized netlist with its RTL, latch files included
     - partition and top: exit 0 (latches compared as latches)
   * - four-state simulation of the RTL (``make four-state-rtl-*``)
     - PASS at both levels
   * - mutants by the top-level bench (partition RTL with latch files)
     - 26 of 30 and 19 of 20 in control
   * - mutants by the top-level bench (top RTL with the latch files, before the reset-pin change)
     - 26 of 30 and 18 of 20 in control; the draw after that change was not finished

That the latch files behave exactly as the flop arrays did rests on the two
benches; equivalence proves each netlist equal to its own RTL, not the new RTL
equal to the old.
