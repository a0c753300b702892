# ============================================================================
# pwe_slice.toml: window slice sign-off configuration, 1000 MHz grade
# ============================================================================
# Signs off the layout built at 833 ps against the 1000 MHz limits, with the
# 1000 ps constraints and the budget table's func column. What both grades
# share stands in signoff/pwe_slice_common.toml.

include = ["signoff/pwe_slice.limits.toml", "signoff/pwe_slice_ports.toml", "signoff/pwe_slice_common.toml"]
design  = "designs/pwe_slice.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwe_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwe_slice.sdc"]
