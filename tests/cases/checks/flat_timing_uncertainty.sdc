# ============================================================================
# flat_timing_uncertainty.sdc: top constraints with 700 ps more uncertainty
# ============================================================================

source constraints/pwe_top.sdc

# 730 ps of setup uncertainty leaves less than the worst placed path needs
set_clock_uncertainty -setup 730 [get_clocks clk]
