# ============================================================================
# place_check_bad.sdc: slice constraints that the placement check must reject
# ============================================================================
# Faults: a delay on a port that does not exist, and no output delays, so
# every output is an unconstrained endpoint.

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 400 [get_ports {fill_in_* ret_in_* core*_cmd_*}]
set_input_delay -clock clk 400 [get_ports fill_input_*]
