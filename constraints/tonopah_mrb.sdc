# Tonopah-MRB constraints for the flow

# Time functional and shift paths together: scan_mode and scan_en stay free, so the flow also repairs the chains
set constraints [file dirname [info script]]
source [file join $constraints tonopah_mrb_common.sdc]
source [file join $constraints tonopah_mrb_clocks.sdc]
source [file join $constraints tonopah_mrb_scan.sdc]

# Separate the test clock from the functional clocks behind the clock muxes
# scan_clk replaces clk_core and hclk at their roots in scan mode, so it never runs beside either.
set_clock_groups -physically_exclusive -group [get_clocks {clk_core hclk}] -group [get_clocks scan_clk]

# Bound scan_mode and scan_en, which are static during a shift
set_input_delay -clock scan_clk 10.0 [get_ports {scan_mode scan_en}]

# Aim the flow's repairs below the slew limit
# Sign-off extracts the routed wires afresh with its slow corner's rules, about 11% above the nominal ones that the
# flow extracts with, and read slews up to 16% above the flow's on the first routed build. The flow therefore holds
# every net to 0.85 ns against the 1.0 ns limit that the mode constraints set.
set_max_transition 0.85 [current_design]
