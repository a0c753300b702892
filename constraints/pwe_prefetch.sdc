# ============================================================================
# pwe_prefetch.sdc: prefetch partition constraints, func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "pwe_prefetch.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are static within a mode: low in func, high in shift.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written without the drivers, which would add to every arc.
if {![info exists ::env(PWE_SDC_VIEWS)] || !$::env(PWE_SDC_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc return_lane {lane} {
    set names {}
    foreach {field width} {credit 4 valid 1 core 2 epoch 2 addr 24 beats 11} {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            lappend names "ret_in_${field}\[$bit\]"
        }
    }
    return [get_ports $names]
}

# The setup budgets below are derived from the flat runs of the layouts of
# make signoff at 869662f (r08), 08a7126 (r09) and f607e3f (r10), as
# doc/budgets.rst lists: each group's latest flat figure at the pins plus
# 20 ps (r08) and then 30 ps (r09), and never under the plan's or an earlier
# round's figure. Where r10 left a group under 30 ps of margin, its budget
# is the r10 figure plus half the group's flat setup slack, rounded down to
# 5 ps, and never under the earlier figure. The minimum delays stay at 0 ps.

# Packet buffer
set buffer_ready   [get_ports {pb_req_ready}]
set buffer_inputs  [get_ports {pb_rsp_*}]
set buffer_outputs [get_ports {pb_req_valid pb_req_addr* pb_req_tag*}]
set_input_delay  {*}$outside -max 505 $buffer_ready
set_input_delay  {*}$outside -min 0   $buffer_ready
set_input_delay  {*}$outside -max 695 $buffer_inputs
set_input_delay  {*}$outside -min 0   $buffer_inputs
set_output_delay {*}$outside -max 525 $buffer_outputs
set_output_delay {*}$outside -min 0   $buffer_outputs

# Fill bus
set_output_delay {*}$outside -max 870 [get_ports fill_out_*]
set_output_delay {*}$outside -min 0   [get_ports fill_out_*]

# Return lanes, by the distance of the slice that drives each
foreach {lane arrival} {0 140 1 400 2 675 3 675} {
    set_input_delay {*}$outside -max $arrival [return_lane $lane]
    set_input_delay {*}$outside -min 0        [return_lane $lane]
}

# Control
set control_inputs [get_ports {rst_n cfg_*}]
set_input_delay  {*}$outside -max 270 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 145 [get_ports sts_*]
set_output_delay {*}$outside -min 0   [get_ports sts_*]

# Scan chains
# A fifth of the period, as at the top's scan ports, plus what the top takes
set scan_in_budget  [expr {$clk_period / 5 + 230}]
set scan_out_budget [expr {$clk_period / 5 + 140}]
set_input_delay  {*}$outside -max $scan_in_budget  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0                [get_ports scan_out*]
