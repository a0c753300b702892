# ============================================================================
# pwe_prefetch.toml: prefetch partition sign-off configuration, 1000 MHz grade
# ============================================================================
# Signs off the layout built at 833 ps against the 1000 MHz limits, with the
# 1000 ps constraints and the budget table's func column. What both
# grades share stands in signoff/pwe_prefetch_common.toml.

include = ["signoff/pwe_prefetch.limits.toml", "signoff/pwe_prefetch_ports.toml", "signoff/pwe_prefetch_common.toml"]
design  = "designs/pwe_prefetch.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwe_prefetch.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwe_prefetch.sdc"]
