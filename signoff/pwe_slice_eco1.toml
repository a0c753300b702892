# ============================================================================
# pwe_slice_eco1.toml: window slice after ECO 1, sign-off configuration
# ============================================================================

include = "signoff/pwe_slice_eco1.limits.toml"
design  = "designs/pwe_slice_eco1.json"

# Release 1.1's routed outputs, where the ECO starts, and the ECO's own
[vars]
layouts = "build"
eco     = "build/eco1"

# The reference netlist is the patched RTL synthesized by the same script.
[files]
synth = "$eco/pwe_slice/synth/synth.v"
def   = "$eco/pwe_slice/final.def"
gds   = "$eco/pwe_slice/final.gds"

# ----------------------------------------------------------------------------
# ECO on the released slice
# ----------------------------------------------------------------------------

# The ECO adds cells into the free sites of the released rows and routes only
# the nets that it touches. Fill and decap cells on those sites are taken out
# for the new cells and put back around them, so they are the only start
# cells that may be removed or added.
[frozen]
start  = "$layouts/pwe_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fill and decap cells (FILLER_*) give way to the ECO's cells and fill the freed sites again"

# The ECO's own targets: a patch of about 30 nets, which the router may widen
# by moving neighbours
[[goal]]
figure = "cells_added"
max    = 64

[[goal]]
figure = "nets_rerouted"
max    = 200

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
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwe_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwe_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets derived from the flat runs of r08 and r09 (doc/budgets.rst): the
# latest flat figure of each group plus 20 ps and then 30 ps, 5 ps on the
# feedthrough buses, and never under the plan's figure

# Handler ports face the top's 450 ps ports and what the top takes after them
[[timing.port]]
name     = "core*_cmd_valid"
input_ns = [0.0, 0.650]

[[timing.port]]
name      = "core*"
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.620]

# Fill bus, west in and east out
[[timing.port]]
name     = "fill_in_*"
input_ns = [0.0, 0.435]

[[timing.port]]
name      = "fill_out_*"
output_ns = [0.0, 0.375]

# Return lanes: the own lane register leaves 100 ps to the pin
[[timing.port]]
name = [
    "ret_out_credit[0]", "ret_out_credit[1]", "ret_out_credit[2]", "ret_out_credit[3]", "ret_out_valid[0]",
    "ret_out_core[0]", "ret_out_core[1]", "ret_out_epoch[0]", "ret_out_epoch[1]", "ret_out_addr[0]",
    "ret_out_addr[1]", "ret_out_addr[2]", "ret_out_addr[3]", "ret_out_addr[4]", "ret_out_addr[5]",
    "ret_out_addr[6]", "ret_out_addr[7]", "ret_out_addr[8]", "ret_out_addr[9]", "ret_out_addr[10]",
    "ret_out_addr[11]", "ret_out_addr[12]", "ret_out_addr[13]", "ret_out_addr[14]", "ret_out_addr[15]",
    "ret_out_addr[16]", "ret_out_addr[17]", "ret_out_addr[18]", "ret_out_addr[19]", "ret_out_addr[20]",
    "ret_out_addr[21]", "ret_out_addr[22]", "ret_out_addr[23]", "ret_out_beats[0]", "ret_out_beats[1]",
    "ret_out_beats[2]", "ret_out_beats[3]", "ret_out_beats[4]", "ret_out_beats[5]", "ret_out_beats[6]",
    "ret_out_beats[7]", "ret_out_beats[8]", "ret_out_beats[9]", "ret_out_beats[10]",
]
output_ns = [0.0, 0.870]

[[timing.port]]
name      = "ret_out_*"
output_ns = [0.0, 0.385]

[[timing.port]]
name     = "ret_in_*"
input_ns = [0.0, 0.410]

# Control, along the south strip from the hub
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.455]

[[timing.port]]
name      = "sts_error*"
output_ns = [0.0, 0.510]

# Scan chains, a fifth of the period at the top plus what the top takes
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.220]
output_ns = [0.0, 2.135]

# Every port, the clock too, is driven and loaded as at the top
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
