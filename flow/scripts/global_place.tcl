# ============================================================================
# global_place.tcl: timing-driven global placement and repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
flow_constraints

if {$::env(PLACE_BUFFER_PORTS)} {
  buffer_ports -inputs -outputs
}

# Nets from partition pin to partition pin cross a channel without rows as
# straight wires. A repair buffer on them could only sit in a distant strip.
set joins 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set blocks_only 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
      break
    }
  }
  if {$blocks_only} {
    set_dont_touch [get_nets [$net getName]]
    incr joins
  }
}
puts "partition joins kept as wires: $joins"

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
