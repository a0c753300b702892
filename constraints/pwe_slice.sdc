# ============================================================================
# pwe_slice.sdc: window slice constraints, func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "pwe_slice.sdc: unknown mode $mode"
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

# The window SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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

proc return_lane {direction lane} {
    set names {}
    foreach {field width} {credit 4 valid 1 core 2 epoch 2 addr 24 beats 11} {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            lappend names "ret_${direction}_${field}\[$bit\]"
        }
    }
    return [get_ports $names]
}

# The setup budgets below are derived from the flat run of the layouts of
# make signoff at 869662f (r08) and 08a7126 (r09), as doc/budgets.rst
# lists: each group's latest flat figure at the pins, over the four
# placements, plus 20 ps (r08) and then 30 ps (r09), or plus 5 ps on the
# feedthrough buses, and never under the plan's or the first round's figure.
# The minimum delays stay at 0 ps.

# Handler cores
set core_valid   [get_ports {core*_cmd_valid}]
set core_data    [get_ports {core*_cmd_data*}]
set core_outputs [get_ports {core*_cmd_ready core*_ld_*}]
set_input_delay  {*}$outside -max 650 $core_valid
set_input_delay  {*}$outside -min 0   $core_valid
set_input_delay  {*}$outside -max 680 $core_data
set_input_delay  {*}$outside -min 0   $core_data
set_output_delay {*}$outside -max 620 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# Fill bus
set_input_delay  {*}$outside -max 435 [get_ports fill_in_*]
set_input_delay  {*}$outside -min 0   [get_ports fill_in_*]
set_output_delay {*}$outside -max 375 [get_ports fill_out_*]
set_output_delay {*}$outside -min 0   [get_ports fill_out_*]

# Return lanes
set own_lane     [return_lane out 0]
set passed_lanes [concat [return_lane out 1] [return_lane out 2] [return_lane out 3]]
set_input_delay  {*}$outside -max 410 [get_ports ret_in_*]
set_input_delay  {*}$outside -min 0   [get_ports ret_in_*]
set_output_delay {*}$outside -max 870 $own_lane
set_output_delay {*}$outside -min 0   $own_lane
set_output_delay {*}$outside -max 385 $passed_lanes
set_output_delay {*}$outside -min 0   $passed_lanes

# Control
set_input_delay  {*}$outside -max 455 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_output_delay {*}$outside -max 510 [get_ports sts_error*]
set_output_delay {*}$outside -min 0   [get_ports sts_error*]

# Scan chains
# A fifth of the period, as at the top's scan ports, plus what the top takes
set scan_in_budget  [expr {$clk_period / 5 + 220}]
set scan_out_budget [expr {$clk_period / 5 + 135}]
set_input_delay  {*}$outside -max $scan_in_budget  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0                [get_ports scan_out*]
