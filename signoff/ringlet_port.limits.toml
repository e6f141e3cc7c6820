# Ringlet port partition: limits from the Tonopah-MRB specification
kind = "block"
kit = "ihp-sg13g2"

# Synthesis may hold 1.5 times this, twice the partition's estimate of 27,000 cells
cells = 36000

# Share of the 3% static IR drop target left to the partition
[limits]
ir_drop_pct = 2.0

# Partitions route Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 125 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# Ringlet clock, 78.125 MHz at +100 ppm
[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 12.7987
uncertainty_ns = [0.05, 0.4]

# Chip test clock, 25 MHz, scan shift only
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]
