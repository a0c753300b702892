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

# ----------------------------------------------------------------------------
# Edge region
# ----------------------------------------------------------------------------
# Registers that drive a port budget of one cell and a short wire are held
# in a band along the edge of their pins, the band as high as the pins and
# PLACE_EDGE_DEPTH deep. The region is inclusive, so other cells may share it.
if {[llength $::env(PLACE_EDGE_CELLS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ys {}
  set xs {}
  foreach pattern $::env(PLACE_EDGE_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if {![llength $ys]} {
    error "no port matches PLACE_EDGE_PORTS"
  }
  set depth [expr {round($::env(PLACE_EDGE_DEPTH) * $dbu)}]
  set margin [expr {round($::env(PLACE_EDGE_MARGIN) * $dbu)}]
  set y_low [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}]
  set y_high [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]
  if {[tcl::mathfunc::min {*}$xs] > ([$core xMin] + [$core xMax]) / 2} {
    set x_low [expr {[$core xMax] - $depth}]
    set x_high [$core xMax]
  } else {
    set x_low [$core xMin]
    set x_high [expr {[$core xMin] + $depth}]
  }
  set region [odb::dbRegion_create $block edge_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(PLACE_EDGE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "no instance matches PLACE_EDGE_CELLS"
  }
  puts [format "edge region: %d registers in %.3f to %.3f by %.3f to %.3f um" $members \
    [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
    [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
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
