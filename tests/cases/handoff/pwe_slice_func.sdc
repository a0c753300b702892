# ============================================================================
# pwe_slice_func.sdc: slice constraints that do not stand alone
# ============================================================================
# Faults: a sourced helper, a library read, a driver's library named by its
# file, the mode from the environment, a budget in a variable and one
# computed, and a word for a number.

current_design pwe_slice
source /opt/signoff/sdc.tcl
read_liberty pwe_slice_ss.lib
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_propagated_clock [get_clocks {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -library /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -pin {Y} [get_ports {clk}]
set_case_analysis $::env(SIGNOFF_MODE) [get_ports {scan_en}]
set_input_delay $budget -clock [get_clocks {clk}] -max [get_ports {fill_in_valid}]
set_output_delay [expr {1000 / 5 + 40}] -clock [get_clocks {clk}] -max [get_ports {scan_out[0]}]
set_load -pin_load five [get_ports {sts_error[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_return.lane_beats[4]$_DFF_P_/CLK}] [get_ports {ret_in_valid[0]}]
