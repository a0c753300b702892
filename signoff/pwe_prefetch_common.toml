# ============================================================================
# pwe_prefetch_common.toml: what both grades' prefetcher configurations share
# ============================================================================
# Included by signoff/pwe_prefetch.toml (1000 MHz) and
# signoff/pwe_prefetch_1200.toml (1200 MHz), which sign off the same layout.
# Each of them adds its locked limits, its design file, its modes'
# constraints and its port entries.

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
# Port budgets
# ----------------------------------------------------------------------------

# The budgets of constraints/port_budgets.tsv stand in each grade's port
# entries, which make port-entries writes from the table and the grade's
# file includes ahead of this one.

# Every port, the clock too, is driven and loaded as at the top
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
