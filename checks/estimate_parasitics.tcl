# ============================================================================
# estimate_parasitics.tcl: placed wire estimates of one level as SPEF
# ============================================================================

set_thread_count $::env(CHECKS_THREADS)

foreach lib $::env(CHECKS_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECKS_DB)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)

if {![file exists $::env(CHECKS_SPEF)]} {
  error "estimate_parasitics.tcl: no SPEF written to $::env(CHECKS_SPEF)"
}
puts "estimated parasitics of [[ord::get_db_block] getName] from $::env(CHECKS_DB) in $::env(CHECKS_SPEF)"
