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
flow_constraints

# The top derates the view's arcs itself
unset_timing_derate
estimate_parasitics -placement

set corner [string tolower $::env(FLOW_CORNER)]
set design $::env(FLOW_DESIGN)
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEVEL_DIR)/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(FLOW_LEVEL_DIR)/${design}_$corner.lib
