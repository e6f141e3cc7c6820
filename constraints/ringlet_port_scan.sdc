# Ringlet port scan shift clock and chains

# Test clock, 25 MHz, on the clk_core pin
# The top selects scan_clk onto this pin in scan mode, and the partition's clock mux hands it to the ringlet side.
create_clock -name scan_clk -period 40.0 -add [get_ports clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan chains
# The top's scan ports have 10 ns each way in shift mode, and reach these pins over up to 2.8 mm of the spine,
# about 2 ns.
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 12.0 -add_delay [get_ports scan_in*]
set_input_delay {*}$shift -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$shift -max 12.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 -add_delay [get_ports scan_out*]
