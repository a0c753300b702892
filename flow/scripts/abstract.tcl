# ============================================================================
# abstract.tcl: abstract LEF and one corner's timing view
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

# A driving cell on the inputs would be counted into every arc of the view
set sdc_views $::env(FLOW_LEVEL_DIR)/abstract.sdc
set source [open $::env(FLOW_SDC)]
set copy [open $sdc_views w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(PWE_SDC_VIEWS) 1
set ::env(FLOW_SDC) $sdc_views
set ::clock_tree_built 1
flow_constraints

# The view is timed on the extracted wires with the tree propagated, so its
# arcs carry the tree's latency. The constraints are read again after the
# parasitics, for the port budgets to take the extracted mean arrival.
read_spef $::env(FLOW_LEVEL_DIR)/final.spef
read_sdc $sdc_views

set corner [string tolower $::env(FLOW_CORNER)]
set design $::env(FLOW_DESIGN)

# Mean clock arrival at the registers, midway between early and late, from
# which the port budgets count; the top's budget views take it
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $master] || [get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e20} {
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
}
if {!$count} {
  error "no clocked register for the mean clock arrival"
}
set handle [open $::env(FLOW_LEVEL_DIR)/${design}_${corner}_clock.txt w]
puts $handle [format "mean_clock_arrival %.2f registers %d" [expr {$sum / $count}] $count]
close $handle

# The top derates the view's arcs itself
unset_timing_derate
# Shapes stay in detail near the edge, where the top reaches the pins; a
# block over every used layer would cover the pins too. They are written
# unmerged there: merged, the partition's wires on the tracks beside a pin
# became one wide shape up to the edge, and the top's vias in the pins broke
# its spacing.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_factor $::env(ABSTRACT_BLOAT) -edge_detail $::env(ABSTRACT_EDGE_DETAIL) \
    $::env(FLOW_LEVEL_DIR)/$design.lef

  # The abstract covers each pin with the obstruction of the wire behind it.
  # The top's wires end inside the pins, and sign-off's checker then counted
  # an end-of-line keep-out against the block at every join (7,376 markers).
  puts [exec $::env(PYTHON) $::env(FLOW_DIR)/abstract_pins.py --lef $::env(FLOW_LEVEL_DIR)/$design.lef \
    --behind $::env(ABSTRACT_PIN_KEEP) --layers {*}$::env(ABSTRACT_PIN_LAYERS) \
    --cut-keep $::env(ABSTRACT_CUT_KEEP) --cut-side $::env(ABSTRACT_CUT_SIDE) \
    --gds $::env(FLOW_LEVEL_DIR)/final.gds --tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(FLOW_LEVEL_DIR)/${design}_$corner.lib
