# ============================================================================
# floorplan.tcl: outline, macros, pins and blockages
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Design query for the planner
# ----------------------------------------------------------------------------
set scan_twin [dict create]
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair :] flop twin
  dict set scan_twin $flop $twin
}

set std_area 0.0
set std_area_scan 0.0
set macros {}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros "\{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]],\
      \"width\": [um [$master getWidth]], \"height\": [um [$master getHeight]]\}"
    dict set masters [$master getName] $master
    continue
  }
  set std_area [expr {$std_area + $area}]
  # Scan twins are wider; count them as placed
  if {[regexp {^(.*?)_ASAP7_75t_(.*)$} [$master getName] -> base vt] && [dict exists $scan_twin $base]} {
    set twin [[ord::get_db] findMaster "[dict get $scan_twin $base]_ASAP7_75t_$vt"]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set std_area_scan [expr {$std_area_scan + $area}]
}

set master_entries {}
dict for {name master} $masters {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpin [lindex [$mterm getMPins] 0]
    set box [lindex [$mpin getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend pins "[json_string [$mterm getName]]: \[[json_string $layer], $x, $y\]"
  }
  lappend master_entries "[json_string $name]: \{\"pins\": \{[join $pins {, }]\}\}"
}

set ports {}
foreach bterm [$block getBTerms] {
  set links {}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend links "\[[json_string [[$iterm getInst] getName]], [json_string [[$iterm getMTerm] getName]]\]"
      }
    }
  }
  lappend ports "\{\"name\": [json_string [$bterm getName]], \"dir\": [json_string [$bterm getIoType]],\
    \"links\": \[[join $links {, }]\]\}"
}

set query_path $::env(FLOW_LEVEL_DIR)/floorplan_query.json
set handle [open $query_path w]
puts $handle "\{\"design\": [json_string $::env(FLOW_DESIGN)], \"std_area\": $std_area,\
  \"std_area_scan\": $std_area_scan,\n\"macros\": \[[join $macros ",\n"]\],\
  \n\"masters\": \{[join $master_entries ",\n"]\},\n\"ports\": \[[join $ports ",\n"]\]\}"
close $handle

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# A region takes the instances under its hierarchy name, then the unnamed
# logic between them: a cell joins when most of the cells on its nets of low
# fanout are members already. Non-members cannot enter a region's box.
proc flow_region {name prefix xl yl xh yh} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $xl $yl $xh $yh
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match "$prefix.*" [$inst getName]] && ![[$inst getMaster] isBlock] &&
        [$inst getRegion] eq "NULL"} {
      dict set members [$inst getName] 1
    }
  }
  set named [dict size $members]
  for {set pass 0} {$pass < $::env(FP_REGION_PASSES)} {incr pass} {
    foreach inst [$block getInsts] {
      if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock] ||
          [$inst getRegion] ne "NULL"} {
        continue
      }
      set inside 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
            [llength [$net getITerms]] > $::env(FP_REGION_FANOUT)} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $members [$neighbour getName]]} {
            incr inside
          } else {
            incr outside
          }
        }
      }
      if {$inside > 0 && $inside >= $outside} {
        dict set members [$inst getName] 1
      }
    }
  }
  dict for {member value} $members {
    $region addInst [$block findInst $member]
  }
  puts "region $name: $named named and [expr {[dict size $members] - $named}] joined instances"
}

# A cell region takes the registers whose names, unescaped, begin with the
# prefix and the cells that their outputs drive, up to a partition pin.
proc flow_cell_region {name prefix xl yl xh yh} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $xl $yl $xh $yh
  set members {}
  foreach inst [$block getInsts] {
    set unescaped [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $unescaped] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "cell region $name: no instance named $prefix"
  }
  set named [llength $members]
  foreach inst [lrange $members 0 end] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set sink [$other getInst]
        if {$sink ne $inst && ![[$sink getMaster] isBlock] && $sink ni $members} {
          lappend members $sink
        }
      }
    }
  }
  foreach inst $members {
    $region addInst $inst
  }
  puts "cell region $name: $named named and [expr {[llength $members] - $named}] driven instances"
}

set plan_tcl $::env(FLOW_LEVEL_DIR)/floorplan_plan.tcl
set plan_json $::env(FLOW_LEVEL_DIR)/floorplan.json
set planner [list $::env(PYTHON) $::env(FLOW_DIR)/floorplan.py --level $::env(FLOW_PLAN_LEVEL) \
  --query $query_path --tracks $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  --tcl $plan_tcl --json $plan_json]
if {[info exists ::env(FLOW_SLICE_PLAN)]} {
  lappend planner --slice-plan $::env(FLOW_SLICE_PLAN)
}
puts [exec {*}$planner]
source $plan_tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not placed"
    }
    $inst setPlacementStatus FIRM
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}

flow_save
