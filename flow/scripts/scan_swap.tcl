# ============================================================================
# scan_swap.tcl: scan flip-flops in place of plain ones
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "no scan enable net $::env(SCAN_ENABLE)"
}

set twins [dict create]
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair :] flop twin
  dict set twins $flop $twin
}

# Each scan input is held on the flop's own output until the chains are
# stitched after placement, so no input is left floating.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*?)_ASAP7_75t_(.*)$} [$master getName] -> base vt]} {
    continue
  }
  if {![dict exists $twins $base]} {
    if {[string match "DFF*" $base] || [string match "DHL*" $base] || [string match "DLL*" $base]} {
      lappend left "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  if {$dont_touch} {
    $scan setDoNotTouch 1
  }
  incr swapped
}

puts "scan swap: $swapped flip-flops"
if {[llength $left]} {
  puts "flip-flops without a scan twin: [llength $left]"
  foreach entry [lrange $left 0 19] {
    puts "  $entry"
  }
  error "[llength $left] flip-flops have no scan twin"
}

flow_save
