# ============================================================================
# pwe_top_1200.toml: engine top level sign-off configuration, 1200 MHz grade
# ============================================================================
# Signs off the layout built at 833 ps against the 1200 MHz limits, with the
# 833 ps constraints, on the partitions as the 1200 MHz runs judged them.
# What both grades share stands in signoff/pwe_top_common.toml.

include = ["signoff/pwe_top_1200.limits.toml", "signoff/pwe_top_common.toml"]
design  = "designs/pwe_top_1200.json"

# The partitions' runs of this grade
[vars]
slice_report    = "build/signoff/pwe_slice_1200/report.json"
prefetch_report = "build/signoff/pwe_prefetch_1200/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwe_top_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwe_top_1200.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in func
# ----------------------------------------------------------------------------

# A fifth of the 833 ps period, as constraints/pwe_top_1200.sdc sets them:
# its Tcl divides the whole number of ps, so 833 / 5 gives 166 ps, not 166.6.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.166]
output_ns = [0.0, 0.166]
