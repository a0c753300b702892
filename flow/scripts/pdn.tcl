# ============================================================================
# pdn.tcl: power grid of a partition or of the top
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc flow_straps {grid layer} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width   $::env(PDN_${layer}_WIDTH) \
    -spacing $::env(PDN_${layer}_SPACING) \
    -pitch   $::env(PDN_${layer}_PITCH) \
    -offset  $::env(PDN_${layer}_OFFSET)
}

# M1 rails under M2 rails, as in the kit's own grid. With M1 rails alone, the
# grid's V1 cuts under each strap had an M2 pad of 5 nm at their ends, and
# pin vias on the next M2 track broke the corner spacing of V1 (V1.S.3).
proc flow_rails {grid} {
  add_pdn_stripe -grid $grid -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
  add_pdn_stripe -grid $grid -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
}

if {$::env(FLOW_PLAN_LEVEL) ne "top"} {
  # --------------------------------------------------------------------------
  # Partition: M1 rails, M5 and M6 straps, supply pins on M6
  # --------------------------------------------------------------------------
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
  flow_rails core
  flow_straps core M5
  flow_straps core M6
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Band straps in the bands beside the SRAM columns: M5 pairs between the
  # core straps wherever no M5 pin is in the way, and a pair against a halo
  # whose rails would otherwise run more than half the band pitch to a strap.
  # The pairs between the core straps keep PDN_BAND_M5_EDGE_KEEP away from
  # the edge of the PLACE_EDGE_PORTS pins, whose wires run there.
  if {[info exists ::env(PDN_BAND_M5_PITCH)] && $::env(PDN_BAND_M5_PITCH) > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] / double($dbu)}]
    set core_right [expr {[$core xMax] / double($dbu)}]
    set pair [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
    set band_pitch $::env(PDN_BAND_M5_PITCH)

    # SRAM columns with their halos, and the bands between them
    set srams [get_cells -quiet -filter "ref_name == $::env(FP_SRAM_MASTER)" *]
    if {![llength $srams]} {
      error "no $::env(FP_SRAM_MASTER) instance to set the band straps beside"
    }
    set columns {}
    foreach sram $srams {
      set box [[sta::sta_to_db_inst $sram] getBBox]
      dict set columns [expr {[$box xMin] / double($dbu) - $::env(FP_MACRO_HALO)}] \
        [expr {[$box xMax] / double($dbu) + $::env(FP_MACRO_HALO)}]
    }
    set bands {}
    set left $core_left
    foreach column_left [lsort -real [dict keys $columns]] {
      lappend bands [list $left $column_left]
      set left [dict get $columns $column_left]
    }
    lappend bands [list $left $core_right]

    # M5 pins, which the straps keep clear of, and the edge ports' side
    set pins {}
    set edge_xs {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend pins [list [expr {[$box xMin] / double($dbu) - $::env(PIN_STRAP_CLEARANCE)}] \
              [expr {[$box xMax] / double($dbu) + $::env(PIN_STRAP_CLEARANCE)}]]
          }
          foreach pattern $::env(PLACE_EDGE_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
              lappend edge_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
              break
            }
          }
        }
      }
    }
    set clear_left $core_right
    set clear_right $core_right
    if {[llength $edge_xs]} {
      if {[tcl::mathop::+ {*}$edge_xs] / [llength $edge_xs] > ($core_left + $core_right) / 2} {
        set clear_left [expr {$core_right - $::env(PDN_BAND_M5_EDGE_KEEP)}]
      } else {
        set clear_left $core_left
        set clear_right [expr {$core_left + $::env(PDN_BAND_M5_EDGE_KEEP)}]
      }
    }

    # A pair from its west edge x, unless it meets a pin. The offset of a
    # stripe is its centre line.
    proc flow_band_strap {x} {
      foreach pin $::pins {
        if {[lindex $pin 1] > $x && [lindex $pin 0] < $x + $::pair} {
          return 0
        }
      }
      add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
        -pitch $::env(PDN_M5_PITCH) -offset [expr {$x + $::env(PDN_M5_WIDTH) / 2 - $::core_left}] \
        -number_of_straps 1
      return 1
    }

    set ratio [expr {round($::env(PDN_M5_PITCH) / $band_pitch)}]
    set added 0
    foreach band $bands {
      lassign $band band_left band_right
      set straps {}
      for {set index 0} {1} {incr index} {
        set x [expr {$core_left + $::env(PDN_M5_OFFSET) - $::env(PDN_M5_WIDTH) / 2 + $index * $band_pitch}]
        if {$x + $pair > $band_right} {
          break
        }
        if {$x < $band_left} {
          continue
        }
        if {$index % $ratio == 0} {
          lappend straps $x
        } elseif {($x + $pair <= $clear_left || $x >= $clear_right) && [flow_band_strap $x]} {
          lappend straps $x
          incr added
        }
      }

      # Pairs against the halos
      set west [expr {$band_left + $::env(PDN_BAND_M5_GAP)}]
      set east [expr {$band_right - $::env(PDN_BAND_M5_GAP) - $pair}]
      if {$west + $pair > $band_right} {
        continue
      }
      if {$band_left > $core_left && (![llength $straps] || [lindex $straps 0] - $band_left > $band_pitch / 2)} {
        incr added [flow_band_strap $west]
      }
      if {$band_right < $core_right && (![llength $straps] || $band_right - [lindex $straps end] - $pair > $band_pitch / 2)} {
        incr added [flow_band_strap $east]
      }
    }
    puts "band straps: $added M5 pairs in [llength $bands] bands"
  }

  # M6 pairs between the core M6 straps wherever no signal pin on M6 is in
  # the way. They are supply pins too.
  if {[info exists ::env(PDN_BAND_M6_PITCH)] && $::env(PDN_BAND_M6_PITCH) > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_bottom [expr {[$core yMin] / double($dbu)}]
    set core_top [expr {[$core yMax] / double($dbu)}]
    set m6_pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend m6_pins [list [expr {[$box yMin] / double($dbu) - $::env(PIN_STRAP_CLEARANCE)}] \
              [expr {[$box yMax] / double($dbu) + $::env(PIN_STRAP_CLEARANCE)}]]
          }
        }
      }
    }
    set m6_pair [expr {2 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING)}]
    set ratio [expr {round($::env(PDN_M6_PITCH) / $::env(PDN_BAND_M6_PITCH))}]
    set m6_added 0
    for {set index 1} {1} {incr index} {
      set y [expr {$core_bottom + $::env(PDN_M6_OFFSET) - $::env(PDN_M6_WIDTH) / 2 \
        + ($index - $ratio) * $::env(PDN_BAND_M6_PITCH)}]
      if {$y + $m6_pair > $core_top} {
        break
      }
      if {$index % $ratio == 0 || $y < $core_bottom} {
        continue
      }
      set free 1
      foreach pin $m6_pins {
        if {[lindex $pin 1] > $y && [lindex $pin 0] < $y + $m6_pair} {
          set free 0
        }
      }
      if {$free} {
        add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
          -pitch $::env(PDN_M6_PITCH) -offset [expr {$y + $::env(PDN_M6_WIDTH) / 2 - $core_bottom}] \
          -number_of_straps 1
        incr m6_added
      }
    }
    puts "band straps: $m6_added M6 pairs"
  }

  # SRAM supply pins on M4, joined by the M5 straps that cross them. Where
  # the core straps cross a narrow SRAM only once or twice, the SRAM gets
  # straps of its own at a finer pitch, since its current then passes a few
  # vias to M6.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(FP_SRAM_MASTER) \
    -halo $::env(FP_MACRO_HALO)
  if {$::env(PDN_SRAM_M5_PITCH) > 0} {
    add_pdn_stripe -grid sram -layer M5 \
      -width   $::env(PDN_M5_WIDTH) \
      -spacing $::env(PDN_M5_SPACING) \
      -pitch   $::env(PDN_SRAM_M5_PITCH) \
      -offset  $::env(PDN_SRAM_M5_OFFSET)
    add_pdn_connect -grid sram -layers {M5 M6}
  }
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # --------------------------------------------------------------------------
  # Top: M1 rails in the strips, hub and station, M7, M8 and M9 straps
  # --------------------------------------------------------------------------
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
  flow_rails core
  flow_straps core M7
  flow_straps core M8
  flow_straps core M9
  add_pdn_connect -grid core -layers {M2 M7}
  add_pdn_connect -grid core -layers {M7 M8}
  # The default V8 arrays fail the stream's wire check
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

  # Partitions join on their M6 supply pins. The default M6 to M7 via arrays
  # stand closer than the cut spacing rule allows.
  define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells $::env(FP_PARTITION_MASTERS) -halo $::env(FP_MACRO_HALO)
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
}

pdngen

# Every supply pin on its net
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}

flow_save
