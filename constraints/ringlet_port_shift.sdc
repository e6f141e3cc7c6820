# Ringlet port scan shift mode

# Select the test clock and shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set constraints [file dirname [info script]]
source [file join $constraints ringlet_port_common.sdc]
source [file join $constraints ringlet_port_scan.sdc]

# MAC ports
# The chip holds them still during a shift, but they still reach registers on scan_clk. The top gives each of
# its ports 10 ns of the test period, and its port buffer and band add 0.3 ns.
set_input_delay {*}$shift -max 10.3 [get_ports -filter "direction == input" {mac_*}]
set_input_delay {*}$shift -min 0.0 [get_ports -filter "direction == input" {mac_*}]
set_output_delay {*}$shift -max 10.3 [get_ports -filter "direction == output" {mac_*}]
set_output_delay {*}$shift -min 0.0 [get_ports -filter "direction == output" {mac_*}]

# Switch, configuration, event and status ports, register to register with the top as in functional mode
set core_inputs [get_ports {ing_stall egr_valid egr_lane egr_data* egr_sof egr_eof egr_abort egr_class* egr_len* egr_ttl*
    egr_ringlet egr_flood cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {port_up port_wrap ing_valid ing_data* ing_sof ing_eof ing_abort ing_class* ing_len* egr_full*
    cfg_ack cfg_rdata* evt_*}]
set_input_delay {*}$shift -max 4.0 $core_inputs
set_input_delay {*}$shift -min 0.0 $core_inputs
set_output_delay {*}$shift -max 4.0 $core_outputs
set_output_delay {*}$shift -min 0.0 $core_outputs
