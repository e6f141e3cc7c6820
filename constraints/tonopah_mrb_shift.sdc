# Tonopah-MRB scan shift mode

# Select the test clock and shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the ringlet clocks still
# Each partition hands its rclk side to the test clock in scan mode, but its timing view cannot show that mux,
# so its rclk pin would read as a clock pin with no clock.
set_case_analysis 0 [get_ports {rclk0 rclk1 rclk2 rclk3}]

set constraints [file dirname [info script]]
source [file join $constraints tonopah_mrb_common.sdc]
source [file join $constraints tonopah_mrb_scan.sdc]

# Functional ports
# The chip holds them still during a shift, but they still reach registers on scan_clk, so each gets a quarter
# of the test period like the scan ports.
set held_inputs [get_ports {mac*_rx_valid mac*_rx_data* mac*_rx_sof mac*_rx_eof mac*_rx_bvalid* mac*_tx_ready mac*_fair_rate*
    mac*_wrap ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set held_outputs [get_ports {mac*_rx_ready mac*_tx_valid mac*_tx_data* mac*_tx_sof mac*_tx_eof mac*_tx_bvalid* ahb_hreadyout
    ahb_hrdata* ahb_hresp port_up*}]
set_input_delay {*}$shift -max 10.0 $held_inputs
set_input_delay {*}$shift -min 0.0 $held_inputs
set_output_delay {*}$shift -max 10.0 $held_outputs
set_output_delay {*}$shift -min 0.0 $held_outputs
