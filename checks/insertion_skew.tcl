# ============================================================================
# insertion_skew.tcl: flat clock arrival at every core clock sink
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(CHECKS_OUT)
set name "insertion_$::env(CHECKS_CORNER)"
file mkdir $out

if {!$::clock_tree_built} {
  set handle [open $out/$name.txt w]
  puts $handle "no clock tree is built: $::checks_widest_net drives $::checks_widest_sinks clock sinks,\
    more than a tree leaf's $::env(CHECKS_TREE_FANOUT)"
  close $handle
  checks_fail "no clock tree is built ($::checks_widest_net drives $::checks_widest_sinks clock sinks)"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrivals of the rising edge, derate included, at every flop and SRAM
# clock pin of the core clock. Level is the partition instance or top.
set clock $::env(CHECKS_CLOCK)
set handle [open $out/$name.tsv w]
puts $handle "level\tpin\tarrival_ps"
set sinks 0
set unclocked {}
set others [dict create]
foreach pin [checks_clock_sinks] {
  set clocks {}
  foreach object [get_property $pin clocks] {
    lappend clocks [get_property $object name]
  }
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$clock ni $clocks} {
    dict incr others [join $clocks ,]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    close $handle
    checks_fail "no arrival at [get_full_name $pin]"
  }
  set full_name [get_full_name $pin]
  set level top
  if {[string first / $full_name] < [string last / $full_name]} {
    set level [lindex [split $full_name /] 0]
  }
  puts $handle [format "%s\t%s\t%.2f" $level $full_name $arrival]
  incr sinks
}
close $handle

# A register that no clock reaches would drop out of the figures unseen
if {[llength $unclocked]} {
  checks_fail "[llength $unclocked] clock pins reached by no clock, for example [lrange $unclocked 0 4]"
}
if {$sinks == 0} {
  checks_fail "no clock sink of $clock found"
}
dict for {name count} $others {
  puts "clock $name: $count sinks, not judged"
}
puts "clock $clock: $sinks sinks at $::env(CHECKS_CORNER), arrivals in $out/$name.tsv"
