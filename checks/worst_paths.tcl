# ============================================================================
# worst_paths.tcl: twenty worst flat paths of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(CHECKS_OUT)
set name "$::env(SIGNOFF_MODE)_$::env(CHECKS_CORNER)"
file mkdir $out

# One path an endpoint, setup at SS and hold at FF
set kind [expr {$::env(CHECKS_CORNER) eq "FF" ? "min" : "max"}]
report_checks -path_delay $kind -group_path_count $::env(CHECKS_WORST_COUNT) -endpoint_path_count 1 \
  -format json > $out/${name}_$kind.json
puts "worst paths: $out/${name}_$kind.json"
