# ============================================================================
# eco.tcl: repair on extracted wires, incremental routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl
set ::clock_tree_built 1
flow_constraints
unset_dont_use $::env(REPAIR_FREE_CELLS)

set level $::env(FLOW_LEVEL_DIR)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set input [file rootname [file tail $::env(FLOW_INPUT)]]
set report $level/${stage}_report.txt
set drc $level/${stage}_drc.rpt

# At SS every repair runs; at FF only hold, with a margin of its own, and
# none on paths whose setup at FF is under its margin, since SS is not loaded
set corner $::env(FLOW_CORNER)
# The last hold stage, after the repair at SS, has a margin of its own
set last [expr {$stage eq "hold_last"}]
set hold_margin [expr {$corner ne "FF" ? $::env(ECO_HOLD_MARGIN) : \
  ($last ? $::env(HOLD_LAST_FF_MARGIN) : $::env(HOLD_ECO_FF_MARGIN))}]
set shift_margin [expr {$corner eq "FF" ? $::env(HOLD_FF_SHIFT_MARGIN) : $::env(REPAIR_SHIFT_HOLD)}]
set setup_guard [expr {$corner eq "FF" ? $::env(HOLD_FF_SETUP_MARGIN) : 0}]
# At FF, ends that meet the margin keep what they have where the level asks
set hold_only [expr {$corner eq "FF" && $::env(HOLD_ECO_FF_MISSED_ONLY) ? $::flow_hold_missed_only : {}}]

# The constraints are read again after the parasitics, so that the port
# budgets take the extracted mean arrival, as in the final stage.
proc parasitics {spef} {
  read_spef $spef
  read_sdc $::env(FLOW_SDC)
}

# Both modes hold the scan enable by case analysis, which leaves its nets
# without slews, while sign-off judges them: the limits are counted, and
# repaired, with the enable free as well.
proc enable_free {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
}

proc figures {} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
  flow_mode shift
  set shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
  enable_free
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  flow_mode $::env(FLOW_MODE)
  return [list $wns $tns $whs $shift $slews $caps]
}

proc figure_line {label values} {
  lassign $values wns tns whs shift slews caps
  return [format "%-8s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (func), %.1f ps (shift), %d slew, %d load violations" \
    $label $wns $tns $whs $shift $slews $caps]
}

parasitics $level/$input.spef
set before [figures]
lassign $before wns tns whs shift slews caps
set handle [open $report w]
puts $handle "$::env(FLOW_DESIGN) ECO, corner $corner, extracted, hold margin $hold_margin ps"
puts $handle [figure_line before $before]
if {$corner eq "FF"} {
  set wns 0
  set slews 0
  set caps 0
  set whs [expr {$whs - $hold_margin}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A routed design with nothing to repair passes on unchanged
if {$wns >= 0 && $whs >= 0 && $shift >= 0 && !$slews && !$caps} {
  puts $handle "nothing to repair"
  close $handle
  file copy -force $level/${input}_drc.rpt $drc
  file copy -force $level/$input.spef $level/$stage.spef
  flow_save
} else {
  # Each net's pins and each cell's master and place are noted first, so that
  # only the nets that the repair touched lose their wires, and only new and
  # resized cells move.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    return [lsort $pins]
  }
  set was_net [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set was_net [$net getName] [net_pins $net]
    }
  }
  set was_inst [dict create]
  foreach inst [$block getInsts] {
    dict set was_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # A buffer behind an edge register slows the one path that the register
  # has, to its port, more than the load it takes off: each is removed, so
  # that the register drives its port's inverter itself. That is done in the
  # session at FF, ahead of its hold repair, because the register's output
  # also feeds the next scan input, whose hold the removal takes away
  # (-3.3 ps at sign-off when it was done at SS). ECO_EDGE_CELLS names more
  # such registers, which no placement band holds.
  set behind {}
  set edge_cells [concat $::env(PLACE_EDGE_CELLS) $::env(ECO_EDGE_CELLS)]
  # The last hold stage leaves them: the repair at SS has placed them since.
  foreach inst [expr {$corner eq "FF" && !$last ? [$block getInsts] : {}}] {
    set name [$inst getName]
    if {![llength [lmap pattern $edge_cells {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {$cell ne $inst && [regexp {^BUFx} [[$cell getMaster] getName]] && ![$cell isDoNotTouch]} {
          lappend behind [$cell getName]
        }
      }
    }
  }
  if {[llength $behind]} {
    remove_buffers {*}$behind
  }
  puts $handle "buffers removed behind edge registers: [llength $behind]"

  if {$corner ne "FF"} {
    enable_free
    repair_design
    flow_mode $::env(FLOW_MODE)
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  set kept [expr {$corner eq "FF" ? [flow_hold_kept] : {}}]
  if {$corner eq "FF"} {
    flow_hold_cells
  }
  # The last hold stage pads with the cells that its level allows there
  if {$last && $::env(HOLD_LAST_DONT_USE) ne ""} {
    set_dont_use $::env(HOLD_LAST_DONT_USE)
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_only -setup_margin $setup_guard
  flow_mode shift
  repair_timing -hold -hold_margin $shift_margin {*}$::flow_hold_missed_only -setup_margin $setup_guard
  flow_mode $::env(FLOW_MODE)
  if {[llength $kept]} {
    unset_dont_touch $kept
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was_inst $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $was_inst $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $was_net $name] || [dict get $was_net $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  puts $handle "nets rerouted: $touched"

  detailed_route \
    -output_drc $drc \
    -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
    -or_seed $::env(DROUTE_SEED) \
    -verbose 1

  # Saved ahead of extraction, which drops the router's patches
  flow_save
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $level/$stage.spef
  parasitics $level/$stage.spef
  puts $handle [figure_line after [figures]]
  close $handle
  report_design_area
}
