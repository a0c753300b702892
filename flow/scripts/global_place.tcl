# ============================================================================
# global_place.tcl: timing-driven global placement and repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
flow_constraints

if {$::env(PLACE_BUFFER_PORTS)} {
  buffer_ports -inputs -outputs
}

global_placement -timing_driven \
  -density     $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED) \
  -pad_left    $::env(PLACE_PAD) \
  -pad_right   $::env(PLACE_PAD)

# Slew, load and fanout first, then setup on the placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)

report_worst_slack -max
report_tns
report_design_area

flow_save
