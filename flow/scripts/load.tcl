# ============================================================================
# load.tcl: kit views, stage input and stage output
# ============================================================================

set_thread_count $::env(FLOW_THREADS)

# Kit and macro views
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
# Options of the tool's own, set by its settings file: hold repair of the
# ends that miss the margin alone
set ::flow_hold_missed_only {}
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}

proc flow_save {} {
  set stage [file rootname $::env(FLOW_OUTPUT)]
  write_db $::env(FLOW_OUTPUT)
  write_def $stage.def
  write_verilog $stage.v
}

proc flow_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  set_dont_use $::env(PLACE_DONT_USE)
}

# Cells that hold repair at FF leaves as they are: those that the settings
# name, and where HOLD_FF_KEEP_BLOCK_DRIVERS is set, the drivers of the wires
# into hardened blocks. One of those, sized down to a hold cell, broke the
# slew limit at SS, the last repair sized it back, and hold was missed at FF
# (r13). Hold cells then go ahead of them.
proc flow_hold_kept {} {
  set kept {}
  if {[info exists ::env(HOLD_FF_KEEP_CELLS)] && $::env(HOLD_FF_KEEP_CELLS) ne ""} {
    set kept [get_cells -quiet $::env(HOLD_FF_KEEP_CELLS)]
  }
  if {[info exists ::env(HOLD_FF_KEEP_BLOCK_DRIVERS)] && $::env(HOLD_FF_KEEP_BLOCK_DRIVERS)} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
            dict set names [[$driver getInst] getName] 1
          }
        }
      }
    }
    foreach name [dict keys $names] {
      lappend kept [get_cells $name]
    }
  }
  if {[llength $kept]} {
    set_dont_touch $kept
  }
  return $kept
}

# Cells of the hold sessions at FF: HOLD_FF_FREE_CELLS are freed and
# HOLD_FF_DONT_USE barred there alone. An SLVT buffer takes 1.6 times its FF
# delay at SS, an RVT or LVT delay cell 2.3 to 2.6 times, so a hold cell that
# pads a path at FF costs that path less at SS in SLVT.
proc flow_hold_cells {} {
  if {$::env(HOLD_FF_FREE_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_FF_FREE_CELLS)
  }
  if {$::env(HOLD_FF_DONT_USE) ne ""} {
    set_dont_use $::env(HOLD_FF_DONT_USE)
  }
}
