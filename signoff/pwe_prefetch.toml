# ============================================================================
# pwe_prefetch.toml: prefetch partition sign-off configuration
# ============================================================================

include = "signoff/pwe_prefetch.limits.toml"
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

# Budgets derived from the flat runs of r08, r09 and r10 (doc/budgets.rst):
# the latest flat figure of each group plus 20 ps and then 30 ps,
# or, where r10 left under 30 ps of margin, the r10 figure plus half the
# group's flat setup slack; never under the plan's figure

# Packet buffer ports face the top's 400 ps ports and what the top takes
[[timing.port]]
name     = "pb_req_ready"
input_ns = [0.0, 0.505]

[[timing.port]]
name      = "pb_*"
input_ns  = [0.0, 0.695]
output_ns = [0.0, 0.525]

# Fill output register, 100 ps to the pin
[[timing.port]]
name      = "fill_out_*"
output_ns = [0.0, 0.870]

# Return lane 0, from the lane register of slice 0
[[timing.port]]
name = [
    "ret_in_credit[0]", "ret_in_credit[1]", "ret_in_credit[2]", "ret_in_credit[3]", "ret_in_valid[0]",
    "ret_in_core[0]", "ret_in_core[1]", "ret_in_epoch[0]", "ret_in_epoch[1]", "ret_in_addr[0]",
    "ret_in_addr[1]", "ret_in_addr[2]", "ret_in_addr[3]", "ret_in_addr[4]", "ret_in_addr[5]",
    "ret_in_addr[6]", "ret_in_addr[7]", "ret_in_addr[8]", "ret_in_addr[9]", "ret_in_addr[10]",
    "ret_in_addr[11]", "ret_in_addr[12]", "ret_in_addr[13]", "ret_in_addr[14]", "ret_in_addr[15]",
    "ret_in_addr[16]", "ret_in_addr[17]", "ret_in_addr[18]", "ret_in_addr[19]", "ret_in_addr[20]",
    "ret_in_addr[21]", "ret_in_addr[22]", "ret_in_addr[23]", "ret_in_beats[0]", "ret_in_beats[1]",
    "ret_in_beats[2]", "ret_in_beats[3]", "ret_in_beats[4]", "ret_in_beats[5]", "ret_in_beats[6]",
    "ret_in_beats[7]", "ret_in_beats[8]", "ret_in_beats[9]", "ret_in_beats[10]",
]
input_ns = [0.0, 0.140]

# Return lane 1, from slice 1 through slice 0
[[timing.port]]
name = [
    "ret_in_credit[4]", "ret_in_credit[5]", "ret_in_credit[6]", "ret_in_credit[7]", "ret_in_valid[1]",
    "ret_in_core[2]", "ret_in_core[3]", "ret_in_epoch[2]", "ret_in_epoch[3]", "ret_in_addr[24]",
    "ret_in_addr[25]", "ret_in_addr[26]", "ret_in_addr[27]", "ret_in_addr[28]", "ret_in_addr[29]",
    "ret_in_addr[30]", "ret_in_addr[31]", "ret_in_addr[32]", "ret_in_addr[33]", "ret_in_addr[34]",
    "ret_in_addr[35]", "ret_in_addr[36]", "ret_in_addr[37]", "ret_in_addr[38]", "ret_in_addr[39]",
    "ret_in_addr[40]", "ret_in_addr[41]", "ret_in_addr[42]", "ret_in_addr[43]", "ret_in_addr[44]",
    "ret_in_addr[45]", "ret_in_addr[46]", "ret_in_addr[47]", "ret_in_beats[11]", "ret_in_beats[12]",
    "ret_in_beats[13]", "ret_in_beats[14]", "ret_in_beats[15]", "ret_in_beats[16]", "ret_in_beats[17]",
    "ret_in_beats[18]", "ret_in_beats[19]", "ret_in_beats[20]", "ret_in_beats[21]",
]
input_ns = [0.0, 0.400]

# Return lanes 2 and 3, from the station through slices 1 and 0
[[timing.port]]
name     = "ret_in_*"
input_ns = [0.0, 0.675]

# Control, from the hub registers below the partition
[[timing.port]]
name     = ["rst_n", "cfg_*"]
input_ns = [0.0, 0.270]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 0.145]

# Scan chains, a fifth of the period at the top plus what the top takes
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.230]
output_ns = [0.0, 2.140]

# Every port, the clock too, is driven and loaded as at the top
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
