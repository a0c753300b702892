# pwe_prefetch: prefetch partition, placed once

kind = "block"
kit  = "asap7"

# Ceiling of twice the prefetcher estimate of 20,000 cells
cells = 40000

# Partition share of the 3% static drop per rail
[limits]
ir_drop_pct = 0.8

# Partitions route on M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Staging SRAM at full rate
[power]
macro_mw.fakeregfile_64x64 = 1.0

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at 54% utilization of the routed prefetcher's cells, taps and
# macros (4,830 um2 of them)
[[goal]]
figure = "die_area_um2"
max    = 9000

# Power of the sustained workload with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max    = 62
