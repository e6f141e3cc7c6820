# Tonopah-MRB environment and resets

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold slew and fanout to the kit
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Drive every input from the chip's buffers and load every output
# SDC_NO_DRIVERS leaves the drivers out where the timing views are written, because a view counts the clock
# pin's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Bound the asynchronous reset inputs to the top's own synchronizers
# The core side's synchronizers assert at once and release through reset_sync, and the AHB side's take both edges
# on hclk through reset_edge_sync, so only the spread matters. One core period keeps every synchronizer of a domain
# inside the same cycle of an assertion, and keeps the AHB side's view of core_rst_n within one hclk cycle of the
# core side's acknowledge toggle, which the AHB slave relies on.
set top_reset_pins [get_pins {u_west_reset.sync_stage*/RESET_B u_centre_reset.sync_stage*/RESET_B
    u_counter_reset.sync_stage*/RESET_B u_fabric_reset.sync_stage1*/D u_fabric_core_reset.sync_stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}] -to $top_reset_pins
# Leave the release to the reset synchronizers
set_false_path -hold -from [get_ports {core_rst_n hresetn}] -to $top_reset_pins

# Bound hresetn to the register decode's synchronizer
# The decode drops a request that the AHB side launched after hresetn fell. That holds while hresetn reaches this
# synchronizer within one clk_core period of the pin, since the request toggle leaves its register after the fall
# and then passes a synchronizer of the same depth. Half a period leaves room for setup and clock skew.
set decode_reset_pins [get_pins u_register_block.u_bus_reset_sync.sync_stage1*/D]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports hresetn] -to $decode_reset_pins
set_false_path -hold -from [get_ports hresetn] -to $decode_reset_pins

# Bound the resets that pass on to the partitions' own synchronizers
# core_rst_n runs from the west end to the four partitions at the centre, about 2.8 mm, and each rrstN_n comes
# in at its partition's MAC edge.
set partition_reset_pins [get_pins {u_port*/core_rst_n u_port*/rrst_n}]
set_max_delay 8.0 -ignore_clock_latency -to $partition_reset_pins
# Leave the release to the partitions' reset synchronizers
set_false_path -hold -to $partition_reset_pins

# Latch files
# Bound the borrow at the switch stores' latches as in the partition, at a quarter of the core period. Flat, the
# bound covers the partitions' latches as well.
set_max_time_borrow 2.0 [all_registers -level_sensitive]
