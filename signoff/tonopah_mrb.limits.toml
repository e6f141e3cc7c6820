# Tonopah-MRB top level: limits from the Tonopah-MRB specification
kind = "block"
kit = "ihp-sg13g2"

# Synthesis may hold 1.5 times this, twice the top level's own estimate of 20,000 cells
cells = 26667

# Share of the 3% static IR drop target left to the top level
[limits]
ir_drop_pct = 1.0

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 125 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# Ringlet clocks, 78.125 MHz at +100 ppm
[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 12.7987
uncertainty_ns = [0.05, 0.4]

# Fabric clock, 50 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Chip test clock, 25 MHz, scan shift only
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Ringlet MAC client interfaces
[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_2"
load_ff = 20

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Full load on all four ports in both directions
[[goal]]
figure = "bench_throughput_gbps"
min = 10.0

# Port isolated within 24 core cycles of its clock's last edge
[[goal]]
figure = "bench_isolation_cycles"
max = 24

# New frame accepted within 300 core cycles of the clock's return
[[goal]]
figure = "bench_restart_cycles"
max = 300

# No frame lost or corrupted between running ports while clocks stop and restart
[[goal]]
figure = "bench_frame_errors"
max = 0

# Die within the chip's 7.0 mm2 allotment, the outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7000000
