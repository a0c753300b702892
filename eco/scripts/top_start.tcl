# ============================================================================
# top_start.tcl: release 1.1's routed top as a sign-off database
# ============================================================================

foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_ODB)
