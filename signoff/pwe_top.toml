# ============================================================================
# pwe_top.toml: engine top level sign-off configuration, 1000 MHz grade
# ============================================================================
# Signs off the layout built at 833 ps against the 1000 MHz limits, with the
# 1000 ps constraints, on the partitions as the 1000 MHz runs judged them.
# What both grades share stands in signoff/pwe_top_common.toml.

include = ["signoff/pwe_top.limits.toml", "signoff/pwe_top_common.toml"]
design  = "designs/pwe_top.json"

# The partitions' runs of this grade
[vars]
slice_report    = "build/signoff/pwe_slice/report.json"
prefetch_report = "build/signoff/pwe_prefetch/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwe_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwe_top.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in func
# ----------------------------------------------------------------------------

# A fifth of the 1000 ps period, as constraints/pwe_top.sdc sets them
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
