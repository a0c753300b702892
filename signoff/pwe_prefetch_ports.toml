# ============================================================================
# pwe_prefetch_ports.toml: port budgets of pwe_prefetch at 1000 MHz, generated
# ============================================================================
# Written by signoff/port_entries.py --grade 1000 from constraints/port_budgets.tsv,
# columns func, shift and hold. Do not edit. Change the table and run make port-entries.

# Packet buffer, ready
[[timing.port]]
name     = "pb_req_ready"
modes    = ["func"]
input_ns = [0.045, 0.565]

[[timing.port]]
name     = "pb_req_ready"
modes    = ["shift"]
input_ns = [0.045, 0.505]

# Packet buffer, response
[[timing.port]]
name     = "pb_rsp_*"
input_ns = [0.0, 0.695]

# Packet buffer
[[timing.port]]
name      = ["pb_req_valid", "pb_req_addr*", "pb_req_tag*"]
output_ns = [0.0, 0.525]

# Fill
[[timing.port]]
name      = "fill_out_*"
modes     = ["func"]
output_ns = [0.0, 0.852]

[[timing.port]]
name      = "fill_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.870]

# Return, lane 0
[[timing.port]]
name     = [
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

# Return, lane 1
[[timing.port]]
name     = [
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

# Return, lanes 2 and 3
[[timing.port]]
name     = [
    "ret_in_credit[8]", "ret_in_credit[9]", "ret_in_credit[10]", "ret_in_credit[11]", "ret_in_valid[2]",
    "ret_in_core[4]", "ret_in_core[5]", "ret_in_epoch[4]", "ret_in_epoch[5]", "ret_in_addr[48]",
    "ret_in_addr[49]", "ret_in_addr[50]", "ret_in_addr[51]", "ret_in_addr[52]", "ret_in_addr[53]",
    "ret_in_addr[54]", "ret_in_addr[55]", "ret_in_addr[56]", "ret_in_addr[57]", "ret_in_addr[58]",
    "ret_in_addr[59]", "ret_in_addr[60]", "ret_in_addr[61]", "ret_in_addr[62]", "ret_in_addr[63]",
    "ret_in_addr[64]", "ret_in_addr[65]", "ret_in_addr[66]", "ret_in_addr[67]", "ret_in_addr[68]",
    "ret_in_addr[69]", "ret_in_addr[70]", "ret_in_addr[71]", "ret_in_beats[22]", "ret_in_beats[23]",
    "ret_in_beats[24]", "ret_in_beats[25]", "ret_in_beats[26]", "ret_in_beats[27]", "ret_in_beats[28]",
    "ret_in_beats[29]", "ret_in_beats[30]", "ret_in_beats[31]", "ret_in_beats[32]", "ret_in_credit[12]",
    "ret_in_credit[13]", "ret_in_credit[14]", "ret_in_credit[15]", "ret_in_valid[3]", "ret_in_core[6]",
    "ret_in_core[7]", "ret_in_epoch[6]", "ret_in_epoch[7]", "ret_in_addr[72]", "ret_in_addr[73]",
    "ret_in_addr[74]", "ret_in_addr[75]", "ret_in_addr[76]", "ret_in_addr[77]", "ret_in_addr[78]",
    "ret_in_addr[79]", "ret_in_addr[80]", "ret_in_addr[81]", "ret_in_addr[82]", "ret_in_addr[83]",
    "ret_in_addr[84]", "ret_in_addr[85]", "ret_in_addr[86]", "ret_in_addr[87]", "ret_in_addr[88]",
    "ret_in_addr[89]", "ret_in_addr[90]", "ret_in_addr[91]", "ret_in_addr[92]", "ret_in_addr[93]",
    "ret_in_addr[94]", "ret_in_addr[95]", "ret_in_beats[33]", "ret_in_beats[34]", "ret_in_beats[35]",
    "ret_in_beats[36]", "ret_in_beats[37]", "ret_in_beats[38]", "ret_in_beats[39]", "ret_in_beats[40]",
    "ret_in_beats[41]", "ret_in_beats[42]", "ret_in_beats[43]",
]
input_ns = [0.0, 0.675]

# Control, inputs
[[timing.port]]
name     = ["rst_n", "cfg_*"]
input_ns = [0.0, 0.270]

# Control, outputs
[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
output_ns = [0.0, 0.145]

# Scan, inputs
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.230]

# Scan, outputs
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.140]
