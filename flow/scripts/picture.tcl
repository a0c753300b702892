# ============================================================================
# picture.tcl: layout picture of a placed or routed DEF
# ============================================================================

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list -display_option {Layers/* false}]
foreach layer $::env(PICTURE_LAYERS) {
  lappend options -display_option [list Layers/$layer true]
}
lappend options -display_option [list Nets/Signal [expr {$::env(PICTURE_SIGNALS) ? true : false}]]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
