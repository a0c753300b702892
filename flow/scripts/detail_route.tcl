# ============================================================================
# detail_route.tcl: detailed routing, antenna check, parasitics
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
flow_constraints

set drc $::env(FLOW_LEVEL_DIR)/detail_route_drc.rpt
detailed_route \
  -output_drc $drc \
  -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
  -or_seed $::env(DROUTE_SEED) \
  -verbose 1

# The kit's technology LEF has no antenna rules, so this check finds nothing
# by construction; it is run to record that.
check_antennas -report_file $::env(FLOW_LEVEL_DIR)/antenna.rpt

# Parasitics for the ECO stage, extracted after the save, which keeps the
# router's patches that extraction drops
flow_save
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_LEVEL_DIR)/detail_route.spef
