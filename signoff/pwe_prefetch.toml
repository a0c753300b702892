# ============================================================================
# pwe_prefetch.toml: prefetch partition sign-off configuration
# ============================================================================

include = ["signoff/pwe_prefetch.limits.toml", "signoff/pwe_prefetch_ports.toml"]
design  = "designs/pwe_prefetch.json"

# Folder of the levels' routed outputs. A run on a frozen copy of them, taken
# while the layout is reworked, passes -D layouts=DIR.
[vars]
layouts = "build"

[files]
synth = "$layouts/pwe_prefetch/synth.v"
def   = "$layouts/pwe_prefetch/final.def"
gds   = "$layouts/pwe_prefetch/final.gds"

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Only the top's testbench, which tests the partition where it stands, uses the other
# partition's SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the eight chains by placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every level declares test_mode for the same scan interface, and only the hub's reset synchronizers use it"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwe_prefetch.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwe_prefetch.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets of constraints/port_budgets.tsv stand in the included
# signoff/pwe_prefetch_ports.toml, which make port-entries writes from the table.

# Every port, the clock too, is driven and loaded as at the top
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
