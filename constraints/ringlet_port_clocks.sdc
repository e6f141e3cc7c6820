# Ringlet port functional clocks and interfaces

# Core clock, 125 MHz
create_clock -name clk_core -period 8.0 -add [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Ringlet clock, 78.125 MHz at +100 ppm
create_clock -name rclk -period 12.7987 [get_ports rclk]
set_clock_uncertainty -setup 0.4 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [get_clocks rclk]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# MAC interface
# The top's 5.1 ns budget stands at its own ports, which reach these pins through one port buffer and the
# 15 um port band, about 0.3 ns. The partition's share is therefore 5.4 ns each way.
set ringlet [at_mean_arrival rclk]
set mac_inputs [get_ports {mac_rx_valid mac_rx_data* mac_rx_sof mac_rx_eof mac_rx_bvalid* mac_tx_ready mac_fair_rate* mac_wrap}]
set mac_outputs [get_ports {mac_rx_ready mac_tx_valid mac_tx_data* mac_tx_sof mac_tx_eof mac_tx_bvalid*}]
set_input_delay {*}$ringlet -max 5.4 $mac_inputs
set_input_delay {*}$ringlet -min 0.0 $mac_inputs
set_output_delay {*}$ringlet -max 5.4 $mac_outputs
set_output_delay {*}$ringlet -min 0.0 $mac_outputs

# Switch, configuration, event and status ports
# Each runs from a register on one level to a register on the other. Of the 8.0 ns period, 0.25 ns is
# uncertainty. The top takes 4.0 ns: 0.45 ns clock to output, up to 2.6 mm of buffered spine wire (about 2.0 ns at
# the slow corner with derate), its port buffers, and 0.7 ns for the clk_core latency window that both levels
# share. The partition keeps the other 3.75 ns between its pin and a register, so each side gets 4.0 ns.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {ing_stall egr_valid egr_lane egr_data* egr_sof egr_eof egr_abort egr_class* egr_len* egr_ttl*
    egr_ringlet egr_flood cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {port_up port_wrap ing_valid ing_data* ing_sof ing_eof ing_abort ing_class* ing_len* egr_full*
    cfg_ack cfg_rdata* evt_*}]
set_input_delay {*}$core -max 4.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 4.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Scan chain ends, which sit beside the switch pins
# They add to the scan_clk budgets, because the flow times both.
set_input_delay {*}$core -max 4.0 -add_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core -max 4.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 -add_delay [get_ports scan_out*]

# Gray pointers of the rx, tx and rx status FIFOs, and Gray counts of the receive drop events
# Each pointer or count changes one bit at a time and is read through a two-stage synchronizer, so only the skew
# between its bits matters. One core period, the shorter of the two clocks, keeps successive values in order.
set gray_first_stages [get_pins {u_rx_fifo.u_write_pointer_sync.sync_stage1*/D u_rx_fifo.u_read_pointer_sync.sync_stage1*/D
    u_tx_fifo.u_write_pointer_sync.sync_stage1*/D u_tx_fifo.u_read_pointer_sync.sync_stage1*/D
    u_rx_status_fifo.u_write_pointer_sync.sync_stage1*/D u_rx_status_fifo.u_read_pointer_sync.sync_stage1*/D
    u_drop_events.u_crc_sync.sync_stage1*/D u_drop_events.u_length_sync.sync_stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $gray_first_stages
# Leave their hold to the synchronizer
set_false_path -hold -from [get_clocks {clk_core rclk}] -to $gray_first_stages

# Toggle of the stop detector
# The toggle changes once in each ringlet cycle and is sampled by a two-stage synchronizer.
set toggle_first_stages [get_pins {u_stop_detect.u_toggle_sync.sync_stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $toggle_first_stages
# Leave their hold to the synchronizer
set_false_path -hold -from [get_clocks {clk_core rclk}] -to $toggle_first_stages

# Held rx frame status words
# A status bit stays still until the Gray write pointer that covers it has crossed, and is captured at least two
# core cycles after it settles, so one core period bounds the data.
set frame_status_words [get_pins {u_rx_status_fifo.status_bits*/CLK}]
set_max_delay 8.0 -ignore_clock_latency -from $frame_status_words -to [get_clocks clk_core]
# Skip hold on the held words, which the qualifying synchronizer already waits for
set_false_path -hold -from $frame_status_words -to [get_clocks clk_core]

# Fair rate and wrap state: publish toggle and held status word
# status_hold stays still for 3 rclk cycles (38.4 ns) and is captured 2 to 4 core cycles (16 to 32 ns) after its
# toggle flips. The 6.4 ns between 32 and 38.4 ns must cover the difference between the toggle and hold paths
# and the clock skew of both sides (0.5 ns and 0.7 ns), so both paths are held to 4.0 ns, which leaves 1.2 ns.
set publish_first_stage [get_pins {u_status_sync.u_toggle_sync.sync_stage1*/D}]
set_max_delay 4.0 -ignore_clock_latency -to $publish_first_stage
# Leave its hold to the synchronizer
set_false_path -hold -from [get_clocks {clk_core rclk}] -to $publish_first_stage
set status_words [get_pins {u_status_sync.status_hold*/CLK}]
set_max_delay 4.0 -ignore_clock_latency -from $status_words -to [get_clocks clk_core]
# Skip hold on the held status word, which the publish toggle's synchronizer already waits for
set_false_path -hold -from $status_words -to [get_clocks clk_core]

# Controller's ringlet reset request
# rclk_run is a core-clock level that the ringlet side takes through a two-stage synchronizer, whose output then
# asserts the ringlet-side resets just after an rclk edge. It changes only at a stop or a restart, and the
# controller counts three rclk edges before it releases it, so one core period bounds the path.
set request_first_stage [get_pins {u_request_sync.sync_stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $request_first_stage
# Leave its hold to the synchronizer
set_false_path -hold -from [get_clocks {clk_core rclk}] -to $request_first_stage

# Bound the scan steps between the ringlet and core trees on the functional clocks
# Each such step starts at a lockup latch, clocked by one tree, and ends at a scan input (SCD) on the other. In
# functional mode scan_en is 0, so the flop takes D and never captures the latch, and the step is bounded like the
# other crossings by one core period. In shift mode both trees run on scan_clk, which times these steps in full.
# The latches come with the scan chains, so the bound waits for them.
# A latch output is not a start point, so the bound names the paths through it: those that the latch launches
# and those that pass its open gate.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
    set_max_delay 8.0 -ignore_clock_latency -through $lockup_outputs -to [get_clocks {clk_core rclk}]
    set_false_path -hold -through $lockup_outputs -to [get_clocks {clk_core rclk}]
}
