# ============================================================================
# detail_place.tcl: legal placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
flow_constraints

detailed_placement
improve_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Every placed cell on the rails of both supplies
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

flow_save
