# ============================================================================
# tapcells.tcl: row cutting, end caps and well taps
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set halo $::env(FP_MACRO_HALO)

# Row pieces under TAP_MIN_ROW beside a macro would get no tap, so they are
# dropped here and no cell can be placed in them.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_MASTER) \
  -endcap_master $::env(TAP_MASTER) \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width $::env(TAP_MIN_ROW)

set block [ord::get_db_block]
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[expr {[$box dx] / double([$block getDbUnitsPerMicron])}] < $::env(TAP_MIN_ROW)} {
    incr short
  }
}
if {$short} {
  error "$short rows are shorter than $::env(TAP_MIN_ROW) um"
}

flow_save
