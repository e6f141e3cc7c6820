# Tonopah-MRB functional clocks and interfaces

# Core clock, 125 MHz
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock, 50 MHz
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Ringlet clocks, 78.125 MHz at +100 ppm, one for each port
foreach port {0 1 2 3} {
    create_clock -name rclk$port -period 12.7987 [get_ports rclk$port]
    set_clock_uncertainty -setup 0.4 [get_clocks rclk$port]
    set_clock_uncertainty -hold 0.05 [get_clocks rclk$port]
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# MAC interfaces, 5.1 ns each way against their own ringlet clock
foreach port {0 1 2 3} {
    set ringlet [at_mean_arrival rclk$port]
    set mac_inputs [get_ports "mac${port}_rx_valid mac${port}_rx_data* mac${port}_rx_sof mac${port}_rx_eof mac${port}_rx_bvalid*
        mac${port}_tx_ready mac${port}_fair_rate* mac${port}_wrap"]
    set mac_outputs [get_ports "mac${port}_rx_ready mac${port}_tx_valid mac${port}_tx_data* mac${port}_tx_sof mac${port}_tx_eof
        mac${port}_tx_bvalid*"]
    set_input_delay {*}$ringlet -max 5.1 $mac_inputs
    set_input_delay {*}$ringlet -min 0.0 $mac_inputs
    set_output_delay {*}$ringlet -max 5.1 $mac_outputs
    set_output_delay {*}$ringlet -min 0.0 $mac_outputs
}

# AHB-Lite slave, 10 ns each way
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Port status and scan chain ends on the core clock
# port_up leaves a partition register at the die centre and runs the spine to the west end. Of the 7.75 ns left
# after uncertainty, the partition keeps 3.75 ns from register to pin and the spine's 2.6 mm of buffered wire
# takes about 2.0 ns, so 2.0 ns remain for the chip. The scan ports are held still in functional mode and run
# over the spine to the partitions' scan pins, which are given 4.0 ns, so 2.0 ns are left for the chip.
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 2.0 [get_ports port_up*]
set_output_delay {*}$core -min 0.0 [get_ports port_up*]
set_input_delay {*}$core -max 2.0 -add_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core -max 2.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 -add_delay [get_ports scan_out*]

# AHB request and acknowledge toggles
# Each toggle flips once for each access and waits for the other before it flips again, so it is stable long
# before its two-stage synchronizer samples it.
set toggle_first_stages [get_pins {u_register_block.u_request_sync.sync_stage1*/D u_ahb_slave.u_acknowledge_sync.sync_stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $toggle_first_stages
# Leave their hold to the synchronizers
set_false_path -hold -from [get_clocks {clk_core hclk}] -to $toggle_first_stages

# AHB request words
# request_address, request_write and request_wdata are set with the request toggle and held until the
# acknowledge returns. The core side takes them two core cycles after the toggle at the earliest.
set request_words [get_pins {u_ahb_slave.request_address*/CLK u_ahb_slave.request_write*/CLK u_ahb_slave.request_wdata*/CLK}]
set_max_delay 8.0 -ignore_clock_latency -from $request_words -to [get_clocks clk_core]
# Skip hold on the held request words, which the request synchronizer already waits for
set_false_path -hold -from $request_words -to [get_clocks clk_core]

# AHB read data
# bus_rdata is set with the acknowledge toggle and held until the next request, which the fabric side takes three
# fabric cycles later at the earliest. One core period bounds it.
set response_words [get_pins {u_register_block.bus_rdata*/CLK}]
set_max_delay 8.0 -ignore_clock_latency -from $response_words -to [get_clocks hclk]
# Skip hold on the held read data, which the acknowledge synchronizer already waits for
set_false_path -hold -from $response_words -to [get_clocks hclk]

# Bound the scan steps between the fabric and core trees on the functional clocks
# Each such step starts at a lockup latch, clocked by one tree, and ends at a scan input (SCD) on the other. In
# functional mode scan_en is 0, so the flop takes D and never captures the latch, and the step is bounded like the
# other crossings by one core period. In shift mode both trees run on scan_clk, which times these steps in full.
# The latches come with the scan chains, so the bound waits for them.
# A latch output is not a start point, so the bound names the paths through it: those that the latch launches
# and those that pass its open gate.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
    set_max_delay 8.0 -ignore_clock_latency -through $lockup_outputs -to [get_clocks {clk_core hclk}]
    set_false_path -hold -through $lockup_outputs -to [get_clocks {clk_core hclk}]
}
