# ============================================================================
# pwe_slice_1200.toml: window slice sign-off configuration, 1200 MHz grade
# ============================================================================
# Signs off the layout built at 833 ps against the 1200 MHz limits, with the
# 833 ps constraints and the budget table's func_1200 column. What both grades
# share stands in signoff/pwe_slice_common.toml.

include = ["signoff/pwe_slice_1200.limits.toml", "signoff/pwe_slice_1200_ports.toml", "signoff/pwe_slice_common.toml"]
design  = "designs/pwe_slice_1200.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwe_slice_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwe_slice_1200.sdc"]
