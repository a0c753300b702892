# ============================================================================
# pwe_top.sdc: engine top level constraints, func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "pwe_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The 1200 MHz grade's own file sets pwe_grade before it reads this one.
if {![info exists pwe_grade]} {
    set pwe_grade 1000
}
set func_period [dict get {1000 1000 1200 833} $pwe_grade]
set clk_period  [expr {$mode eq "shift" ? 10000 : $func_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  10  [get_clocks ring_clk]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports, from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

# Packet buffer
set buffer_inputs  [get_ports {pb_req_ready pb_rsp_*}]
set buffer_outputs [get_ports {pb_req_valid pb_req_addr* pb_req_tag*}]
set_input_delay  {*}$core_side -max 400 $buffer_inputs
set_input_delay  {*}$core_side -min 0   $buffer_inputs
set_output_delay {*}$core_side -max 400 $buffer_outputs
set_output_delay {*}$core_side -min 0   $buffer_outputs

# Handler cores
set core_inputs  [get_ports {core*_cmd_valid core*_cmd_data*}]
set core_outputs [get_ports {core*_cmd_ready core*_ld_*}]
set_input_delay  {*}$core_side -max 450 $core_inputs
set_input_delay  {*}$core_side -min 0   $core_inputs
set_output_delay {*}$core_side -max 450 $core_outputs
set_output_delay {*}$core_side -min 0   $core_outputs

# Scan chains, all but the ring clock's chain 40
set core_chains {}
for {set chain 0} {$chain < 42} {incr chain} {
    if {$chain != 40} {
        lappend core_chains $chain
    }
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set scan_budget [expr {$clk_period / 5}]
set_input_delay  {*}$core_side -max $scan_budget $core_scan_in
set_input_delay  {*}$core_side -min 0            $core_scan_in
set_output_delay {*}$core_side -max $scan_budget $core_scan_out
set_output_delay {*}$core_side -min 0            $core_scan_out

# ----------------------------------------------------------------------------
# Ring clock ports, from the mean clock arrival
# ----------------------------------------------------------------------------

set ring_side [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_side -max 5000 [get_ports ring_in*]
set_input_delay  {*}$ring_side -min 0    [get_ports ring_in*]
set_output_delay {*}$ring_side -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_side -min 0    [get_ports ring_out*]

# Chain 40 holds the ring node's flops, so its ports are timed on ring_clk,
# a fifth of its period like the other chains.
set ring_scan_budget 2000
set_input_delay  {*}$ring_side -max $ring_scan_budget [get_ports {scan_in[40]}]
set_input_delay  {*}$ring_side -min 0                 [get_ports {scan_in[40]}]
set_output_delay {*}$ring_side -max $ring_scan_budget [get_ports {scan_out[40]}]
set_output_delay {*}$ring_side -min 0                 [get_ports {scan_out[40]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Both resets are asynchronous and reach only their two-stage
    # synchronizers here, so each is bounded by the period it is sampled in.
    set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]
} else {
    set reset_budget [expr {$clk_period / 5}]
    set_input_delay {*}$core_side -max $reset_budget [get_ports rst_n]
    set_input_delay {*}$core_side -min 0             [get_ports rst_n]
    set_input_delay {*}$ring_side -max 2000          [get_ports ring_rst_n]
    set_input_delay {*}$ring_side -min 0             [get_ports ring_rst_n]
}

# ----------------------------------------------------------------------------
# Ring and core clock crossings
# ----------------------------------------------------------------------------

# The settings and status handshakes cross between the two asynchronous
# clocks. Every crossing bit is bounded to one core period, so the held data
# has settled long before its request leaves the two-stage synchronizer.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
