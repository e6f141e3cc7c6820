# Tonopah-MRB scan shift clock and chains

# Test clock, 25 MHz
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan chains, a quarter of the test period each way
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 10.0 -add_delay [get_ports scan_in*]
set_input_delay {*}$shift -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$shift -max 10.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 -add_delay [get_ports scan_out*]
