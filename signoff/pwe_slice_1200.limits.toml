# pwe_slice_1200: window slice partition, placed four times, 1200 MHz grade

kind = "block"
kit  = "asap7"

# Ceiling of twice the slice estimate of 22,000 cells
cells = 44000

# Partition share of the 3% static drop per rail
[limits]
ir_drop_pct = 0.8

# Partitions route on M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Window SRAM at full rate, one access a cycle at 1.2 GHz
[power]
macro_mw.fakeram7_64x256 = 3.6

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline of the released slice
[[goal]]
figure = "die_area_um2"
max    = 28700

# Power of the sustained workload with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max    = 44
