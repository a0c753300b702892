# ============================================================================
# budget_joins.tcl: flat timing at every partition pin
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(CHECKS_OUT)
set name "$::env(SIGNOFF_MODE)_$::env(CHECKS_CORNER)"
file mkdir $out

proc checks_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.2f $value]
}

proc checks_escape {name} {
  string map {[ \\[ ] \\]} $name
}

# ----------------------------------------------------------------------------
# Mean clock arrival of each partition
# ----------------------------------------------------------------------------

# Registers only, midway between early and late, as the port budgets count
# from. Macros and clock gates are no sinks of the tree.
set skipped [concat $::env(CHECKS_TYPICAL_MACROS) {ICG*}]
set sums [dict create]
foreach pin [all_registers -clock_pins] {
  set first [lindex [split [get_full_name $pin] /] 0]
  set master [get_property [get_property $pin instance] ref_name]
  if {[lsearch -glob $skipped $master] >= 0} {
    continue
  }
  set late [checks_time $pin arrival_max_rise]
  set early [checks_time $pin arrival_min_rise]
  if {$late ne "" && $early ne ""} {
    dict lappend sums $first [expr {($late + $early) / 2.0}]
  }
}
set means [dict create]
foreach {path module} $::checks_partitions {
  if {![dict exists $sums $path]} {
    checks_fail "no clocked register found in $path"
  }
  set arrivals [dict get $sums $path]
  dict set means $path [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# ----------------------------------------------------------------------------
# Every pin of every partition instance
# ----------------------------------------------------------------------------

# Each pin is taken at its cell inside the partition: the loads of an input's
# net, or the driver of an output's. The state says why a pin has no figure:
# open (nothing outside), unloaded, undriven or untimed.
set report $out/joins_$name.tsv
set handle [open $report w]
puts $handle "# flat timing at the partition pins of $::env(CHECKS_TOP), mode $::env(SIGNOFF_MODE),\
  corner $::env(CHECKS_CORNER), stage $::env(CHECKS_STAGE)"
puts $handle "# clocks $::checks_clocks"
puts $handle "# grade $::checks_grade clk_period_ps $::checks_period constraints $::env(CHECKS_SDC)"
puts $handle "# parasitics $::checks_parasitics_kind: [join $::checks_parasitics {, }]"
foreach {path module} $::checks_partitions {
  lassign [dict get $means $path] mean count
  puts $handle [format "# clock_mean %s %s %.2f %d" $path $module $mean $count]
}
puts $handle [join {instance module port direction state arrival required setup_slack hold_slack macros} "\t"]

set rows {}
set worst [dict create]
foreach {path module} $::checks_partitions {
  set instance [get_cells $path]
  foreach pin [get_pins -of_objects $instance] {
    set port [string range [get_full_name $pin] [string length $path/] end]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      checks_fail "$path/$port is $direction, which the budgets do not cover"
    }

    set outside 0
    foreach net [get_nets -quiet -of_objects $pin] {
      incr outside [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    set inner [get_nets -quiet [checks_escape $path/$port]]
    if {[llength $inner] != 1} {
      checks_fail "no net $path/$port inside the partition"
    }
    if {$direction eq "input"} {
      set cells [get_pins -quiet -of_objects $inner -filter "direction == input"]
    } else {
      set cells [get_pins -quiet -of_objects $inner -filter "direction == output"]
    }

    set state timed
    set arrival ""
    set required ""
    set setup ""
    set hold ""
    set critical ""
    if {$outside <= 0} {
      set state open
    } elseif {[llength $cells] == 0} {
      set state [expr {$direction eq "input" ? "unloaded" : "undriven"}]
    } else {
      foreach cell $cells {
        set slack [checks_time $cell slack_max]
        if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
          set critical $cell
        }
        foreach {value property pick} [list [checks_time $cell arrival_max] arrival max \
            [checks_time $cell required_max] required min $slack setup min \
            [checks_time $cell slack_min] hold min] {
          if {$value eq ""} {
            continue
          }
          set current [set $property]
          if {$current eq "" || ($pick eq "max" ? $value > $current : $value < $current)} {
            set $property $value
          }
        }
      }
      if {$arrival eq "" || $setup eq ""} {
        set state untimed
      }
    }

    # Worst pin of each bus, whose path is looked at for macros below
    set row [llength $rows]
    lappend rows [list $path $module $port $direction $state $arrival $required $setup $hold]
    set bus [list $path [regsub {\[\d+\]$} $port ""]]
    if {$state eq "timed" && (![dict exists $worst $bus] || $setup < [lindex [dict get $worst $bus] 0])} {
      dict set worst $bus [list $setup $row $critical]
    }
  }
}

# A slack whose worst path passes a macro with a typical view only is an
# estimate, so each bus's worst path names the macros that it passes
set paths $out/joins_${name}_path.json
set marks [dict create]
dict for {bus entry} $worst {
  lassign $entry slack row critical
  report_checks -through $critical -path_delay max -format json > $paths
  set file [open $paths]
  set text [read $file]
  close $file
  if {![string match "*\"checks\"*" $text]} {
    checks_fail "no path report through [get_full_name $critical]"
  }
  set found {}
  foreach master $::env(CHECKS_TYPICAL_MACROS) {
    if {[string first "\"cell\": \"$master\"" $text] >= 0} {
      lappend found $master
    }
  }
  dict set marks $row [join $found ,]
}

set row 0
foreach values $rows {
  set found [expr {[dict exists $marks $row] ? [dict get $marks $row] : ""}]
  puts $handle [join [concat $values [list $found]] "\t"]
  incr row
}
close $handle
puts "budget joins: [llength $rows] partition pins in $report"
