# Engineering change after routing
# Sign-off reads the slow corner with 12% more wire capacitance than the flow's nominal rules, and read the slowest
# register path of the top (6.5 ns of data, mostly long rebuffered wires) 0.48 ns slower than the flow. The change
# repairs setup on wires extracted as sign-off's slow corner does. Sign-off also derates cells and wires by 5%,
# which took 0.07 ns more than a 0.05 ns margin on the switch's output paths, so the margin is 0.15 ns.
export ECO_SETUP_MARGIN = 0.15
# Slews of long rebuffered spine wires came to 1.11 ns at sign-off's slow corner against its 1.0 ns limit, within the
# flow's 0.85 ns on nominal wires, so the change repairs them to a tighter limit on the slow wires.
export ECO_MAX_TRANSITION = 0.75
# The flat timing of the AHB inputs missed hold by 0.053 ns after a 0.08 ns hold margin on nominal wires, so the
# change aims at 0.2 ns.
export ECO_HOLD_MARGIN = 0.2
# The route joins one latch word's write net only where two of its paths end at one point, which sign-off's
# extraction reads as open (runs/faults-2); the change splits it with a buffer.
export ECO_SPLIT_NETS = u_frame_switch.g_source[2].u_buffer.u_word_file.write_stage[29]

# The top's own change procedures, which keep the partitions' clock pins together
export ECO_LIMITS_TCL = $(FLOW_DIR)/tonopah_mrb/eco_limits.tcl
# Delay cell in front of each AHB output (eco_limits.tcl)
export ECO_OUTPUT_DELAY_CELL = sg13g2_dlygate4sd1_1
