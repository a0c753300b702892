# ============================================================================
# pwe_slice_common.toml: what both grades' slice configurations share
# ============================================================================
# Included by signoff/pwe_slice.toml (1000 MHz) and signoff/pwe_slice_1200.toml
# (1200 MHz), which sign off the same layout. Each of them adds its locked
# limits, its design file, its modes' constraints and its port entries.

# Folder of the levels' routed outputs. A run on a frozen copy of them, taken
# while the layout is reworked, passes -D layouts=DIR.
[vars]
layouts = "build"

[files]
synth = "$layouts/pwe_slice/synth.v"
def   = "$layouts/pwe_slice/final.def"
gds   = "$layouts/pwe_slice/final.gds"

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# Only the top's testbench, which tests the partition where it stands, uses the other
# partition's SRAM
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the eight chains by placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The top bit of the shifted slice select has no slice east of it to reach.
[[allow]]
what   = "constant_output"
names  = ["fill_out_sel[3]"]
reason = "fill_out_sel is fill_in_sel shifted down by one bit, so its top bit is always 0"

# No command reads bits 29 to 24, and the slice has no reset synchronizer for
# test_mode to bypass.
[[allow]]
what   = "unread_input"
names  = ["core0_cmd_data[24]", "core0_cmd_data[25]", "core0_cmd_data[26]", "core0_cmd_data[27]",
          "core0_cmd_data[28]", "core0_cmd_data[29]", "core1_cmd_data[24]", "core1_cmd_data[25]",
          "core1_cmd_data[26]", "core1_cmd_data[27]", "core1_cmd_data[28]", "core1_cmd_data[29]",
          "core2_cmd_data[24]", "core2_cmd_data[25]", "core2_cmd_data[26]", "core2_cmd_data[27]",
          "core2_cmd_data[28]", "core2_cmd_data[29]", "core3_cmd_data[24]", "core3_cmd_data[25]",
          "core3_cmd_data[26]", "core3_cmd_data[27]", "core3_cmd_data[28]", "core3_cmd_data[29]",
          "test_mode"]
reason = "commands use bits 31 and 30 and at most 23 to 0 of cmd_data, and every level declares test_mode for the same scan interface"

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
