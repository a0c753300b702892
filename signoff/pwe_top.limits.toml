# pwe_top: payload window engine top level

kind = "block"
kit  = "asap7"

# Ceiling of twice the estimate of 12,000 cells at the top
cells = 24000

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.2

# Signals to M7, M8 and M9 for power only
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

# Ring clock, 3% setup uncertainty
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Packet buffer ports, west edge
[[timing.port]]
name      = "pb_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Handler ports, north and south edges
[[timing.port]]
name      = "core*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Configuration ring, west edge
[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Fill bandwidth of the sustained workload, against 50 GB/s of line rate
[[goal]]
figure = "bench_fill_gbps"
min    = 50.0

# Die from the partitions' outlines at 52% and 54% utilization and the top's
# strips and channels as built, about 4:1
[[goal]]
figure = "die_area_um2"
max    = 151500

# Power of the sustained workload with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max    = 205
