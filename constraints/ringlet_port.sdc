# Ringlet port constraints for the flow

# Time functional and shift paths together: scan_mode and scan_en stay free, so the flow also repairs the chains
set constraints [file dirname [info script]]
source [file join $constraints ringlet_port_common.sdc]
source [file join $constraints ringlet_port_clocks.sdc]
source [file join $constraints ringlet_port_scan.sdc]

# Separate the test clock from the functional clocks
# scan_clk shares the clk_core pin with clk_core and reaches the ringlet side only through the clock mux, so it
# never runs beside either of them.
set_clock_groups -logically_exclusive -group [get_clocks clk_core] -group [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks rclk] -group [get_clocks scan_clk]

# Stop clk_core at the ringlet clock mux
# In functional mode the mux passes rclk, and in shift mode the pin carries scan_clk, so clk_core never reaches
# the ringlet side.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] [get_pins {u_rclk_mux.u_cell/X}]

# Bound scan_mode and scan_en, which are static during a shift
set_input_delay -clock scan_clk 10.0 [get_ports {scan_mode scan_en}]

# MAC ports in scan shift, as the shift mode times them (10.3 ns each way, hold from the mean scan_clk arrival)
# In shift the ringlet registers run on scan_clk through the ringlet clock multiplexer. Without these budgets the
# flow never repairs hold from those registers to the MAC outputs, and a clock gate placed beside its bank makes
# their clock arrive earlier than the mean.
set_input_delay {*}$shift -max 10.3 -add_delay $mac_inputs
set_input_delay {*}$shift -min 0.0 -add_delay $mac_inputs
set_output_delay {*}$shift -max 10.3 -add_delay $mac_outputs
set_output_delay {*}$shift -min 0.0 -add_delay $mac_outputs

# Aim the flow's repairs below the slew limit
# Sign-off extracts the routed wires afresh with its slow corner's rules, about 11% above the nominal ones that the
# flow extracts with, and read slews up to 16% above the flow's on the first routed build. The flow therefore holds
# every net to 0.85 ns against the 1.0 ns limit that the mode constraints set.
set_max_transition 0.85 [current_design]
