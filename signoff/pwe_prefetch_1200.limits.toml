# pwe_prefetch_1200: prefetch partition, placed once, 1200 MHz grade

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

# Staging SRAM at full rate, one access a cycle at 1.2 GHz
[power]
macro_mw.fakeregfile_64x64 = 1.2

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

# Outline of the released prefetcher
[[goal]]
figure = "die_area_um2"
max    = 9000

# Power of the sustained workload with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max    = 74
