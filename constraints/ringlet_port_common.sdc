# Ringlet port environment and resets

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold slew and fanout to the kit
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Drive every input as the top's buffers do, and load every output
# SDC_NO_DRIVERS leaves the drivers out where the timing views are written, because a view counts the clock
# pin's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Bound the asynchronous reset inputs to their synchronizers
# core_rst_n and rrst_n assert asynchronously and release through reset_sync, and rrst_n also passes
# reset_edge_sync on rclk, so only their spread across the partition matters. One core period keeps every
# synchronizer inside the same cycle of an assertion.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n rrst_n}]
# Leave the release to the reset synchronizers
set_false_path -hold -from [get_ports {core_rst_n rrst_n}]

# Latch files
# A latch file's write stage launches at the edge that opens its word, so static timing borrows at every latch input.
# Bound the borrow at a quarter of the core period, so that a write path that needs more fails setup and each read
# path keeps at least the rest of the cycle.
set_max_time_borrow 2.0 [all_registers -level_sensitive]
