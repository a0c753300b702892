# ============================================================================
# pwe_slice_ports.toml: port budgets of pwe_slice at 1000 MHz, generated
# ============================================================================
# Written by signoff/port_entries.py --grade 1000 from constraints/port_budgets.tsv,
# columns func, shift and hold. Do not edit. Change the table and run make port-entries.

# Handler cores, valid
[[timing.port]]
name     = "core*_cmd_valid"
input_ns = [0.060, 0.650]

# Handler cores, data
[[timing.port]]
name     = "core*_cmd_data*"
input_ns = [0.0, 0.680]

# Handler cores, ready and valid
[[timing.port]]
name      = ["core*_cmd_ready", "core*_ld_valid", "core*_ld_error"]
modes     = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name      = ["core*_cmd_ready", "core*_ld_valid", "core*_ld_error"]
modes     = ["shift"]
output_ns = [0.0, 0.620]

# Handler cores, load data
[[timing.port]]
name      = "core*_ld_data*"
output_ns = [0.0, 0.620]

# Fill, west
[[timing.port]]
name     = "fill_in_*"
input_ns = [0.0, 0.435]

# Fill, east
[[timing.port]]
name      = "fill_out_*"
output_ns = [0.0, 0.375]

# Return, east
[[timing.port]]
name     = "ret_in_*"
input_ns = [0.0, 0.410]

# Return, west, lane 0
[[timing.port]]
name      = [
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

# Return, west, lanes 1 to 3
[[timing.port]]
name      = [
    "ret_out_credit[4]", "ret_out_credit[5]", "ret_out_credit[6]", "ret_out_credit[7]", "ret_out_valid[1]",
    "ret_out_core[2]", "ret_out_core[3]", "ret_out_epoch[2]", "ret_out_epoch[3]", "ret_out_addr[24]",
    "ret_out_addr[25]", "ret_out_addr[26]", "ret_out_addr[27]", "ret_out_addr[28]", "ret_out_addr[29]",
    "ret_out_addr[30]", "ret_out_addr[31]", "ret_out_addr[32]", "ret_out_addr[33]", "ret_out_addr[34]",
    "ret_out_addr[35]", "ret_out_addr[36]", "ret_out_addr[37]", "ret_out_addr[38]", "ret_out_addr[39]",
    "ret_out_addr[40]", "ret_out_addr[41]", "ret_out_addr[42]", "ret_out_addr[43]", "ret_out_addr[44]",
    "ret_out_addr[45]", "ret_out_addr[46]", "ret_out_addr[47]", "ret_out_beats[11]", "ret_out_beats[12]",
    "ret_out_beats[13]", "ret_out_beats[14]", "ret_out_beats[15]", "ret_out_beats[16]", "ret_out_beats[17]",
    "ret_out_beats[18]", "ret_out_beats[19]", "ret_out_beats[20]", "ret_out_beats[21]", "ret_out_credit[8]",
    "ret_out_credit[9]", "ret_out_credit[10]", "ret_out_credit[11]", "ret_out_valid[2]", "ret_out_core[4]",
    "ret_out_core[5]", "ret_out_epoch[4]", "ret_out_epoch[5]", "ret_out_addr[48]", "ret_out_addr[49]",
    "ret_out_addr[50]", "ret_out_addr[51]", "ret_out_addr[52]", "ret_out_addr[53]", "ret_out_addr[54]",
    "ret_out_addr[55]", "ret_out_addr[56]", "ret_out_addr[57]", "ret_out_addr[58]", "ret_out_addr[59]",
    "ret_out_addr[60]", "ret_out_addr[61]", "ret_out_addr[62]", "ret_out_addr[63]", "ret_out_addr[64]",
    "ret_out_addr[65]", "ret_out_addr[66]", "ret_out_addr[67]", "ret_out_addr[68]", "ret_out_addr[69]",
    "ret_out_addr[70]", "ret_out_addr[71]", "ret_out_beats[22]", "ret_out_beats[23]", "ret_out_beats[24]",
    "ret_out_beats[25]", "ret_out_beats[26]", "ret_out_beats[27]", "ret_out_beats[28]", "ret_out_beats[29]",
    "ret_out_beats[30]", "ret_out_beats[31]", "ret_out_beats[32]", "ret_out_credit[12]", "ret_out_credit[13]",
    "ret_out_credit[14]", "ret_out_credit[15]", "ret_out_valid[3]", "ret_out_core[6]", "ret_out_core[7]",
    "ret_out_epoch[6]", "ret_out_epoch[7]", "ret_out_addr[72]", "ret_out_addr[73]", "ret_out_addr[74]",
    "ret_out_addr[75]", "ret_out_addr[76]", "ret_out_addr[77]", "ret_out_addr[78]", "ret_out_addr[79]",
    "ret_out_addr[80]", "ret_out_addr[81]", "ret_out_addr[82]", "ret_out_addr[83]", "ret_out_addr[84]",
    "ret_out_addr[85]", "ret_out_addr[86]", "ret_out_addr[87]", "ret_out_addr[88]", "ret_out_addr[89]",
    "ret_out_addr[90]", "ret_out_addr[91]", "ret_out_addr[92]", "ret_out_addr[93]", "ret_out_addr[94]",
    "ret_out_addr[95]", "ret_out_beats[33]", "ret_out_beats[34]", "ret_out_beats[35]", "ret_out_beats[36]",
    "ret_out_beats[37]", "ret_out_beats[38]", "ret_out_beats[39]", "ret_out_beats[40]", "ret_out_beats[41]",
    "ret_out_beats[42]", "ret_out_beats[43]",
]
output_ns = [0.0, 0.385]

# Control, inputs
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 0.455]

# Control, outputs
[[timing.port]]
name      = "sts_error*"
output_ns = [0.0, 0.510]

# Scan, inputs
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.220]

# Scan, outputs
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.135]
