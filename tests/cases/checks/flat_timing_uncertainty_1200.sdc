# ============================================================================
# flat_timing_uncertainty_1200.sdc: 1200 MHz top constraints, 700 ps more uncertainty
# ============================================================================

source constraints/pwe_top_1200.sdc

# 730 ps of setup uncertainty leaves less than the worst placed path needs
set_clock_uncertainty -setup 730 [get_clocks clk]
