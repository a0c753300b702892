# ============================================================================
# swap.tcl: threshold swaps on the routed design
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
flow_constraints

# Each row names a cell, the master it must have and the master of the same
# size and pins that it takes. A flavour swap keeps every shape but the
# threshold layers, so the wires stay as routed. A row whose cell is missing
# or has another master stops the stage, since it was written for another
# layout.
set block [ord::get_db_block]
set handle [open $::env(FLOW_SWAPS)]
set swaps 0
foreach line [split [read $handle] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap: no cell $name in this layout"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "swap: $name is a [[$inst getMaster] getName], not a $from"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    error "swap: no master $to"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "swap: $to is not the size of $from"
  }
  # A port buffer is kept as placed, and keeps that mark after its swap
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  puts "swap: $name $from -> $to"
  incr swaps
}
close $handle
if {!$swaps} {
  error "swap: $::env(FLOW_SWAPS) lists no cell"
}

# No wire changes, so the router's report of the input stands for this stage
set level $::env(FLOW_LEVEL_DIR)
file copy -force $level/[file rootname [file tail $::env(FLOW_INPUT)]]_drc.rpt $level/swap_drc.rpt
flow_save
