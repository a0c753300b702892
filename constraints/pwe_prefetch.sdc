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

# The 1200 MHz grade's own file sets pwe_grade before it reads this one.
if {![info exists pwe_grade]} {
    set pwe_grade 1000
}
set func_period [dict get {1000 1000 1200 833} $pwe_grade]
set clk_period  [expr {$mode eq "shift" ? 10000 : $func_period}]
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

# One table holds the budgets of both partitions, and the top's layout reads
# it as well. Every reader runs from the project's root.
source constraints/port_budgets.tcl
apply_port_budgets pwe_prefetch $mode $pwe_grade $outside
