# ============================================================================
# picture.tcl: layout picture from a DEF
# ============================================================================

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer $::env(PICTURE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
