# ============================================================================
# scan_stitch.tcl: scan chains stitched by placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_object {args} {
  set fields {}
  foreach {key value} $args {
    lappend fields "[json_string $key]: $value"
  }
  return "\{[join $fields {, }]\}"
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_buffer {inst} {
  return [regexp $::env(CHAIN_BUFFER) [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp $::env(CHAIN_INVERTER) [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [expr {[is_buffer $inst] || [is_inverter $inst]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# Registers that the reset port clears: its net and the buffers and
# inverters behind it reach their data input within three cells. A register
# named for a synchronous clear may clear on data alone, and stays unknown
# after reset.
set reset_nets [dict create]
if {$::env(CHAIN_RESET_PORT) ne ""} {
  set port [$block findBTerm $::env(CHAIN_RESET_PORT)]
  if {$port eq "NULL"} {
    error "no reset port $::env(CHAIN_RESET_PORT)"
  }
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $reset_nets [$net getName]]} {
      continue
    }
    dict set reset_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isOutputSignal] && ([regexp $::env(CHAIN_BUFFER) $master] ||
          [regexp $::env(CHAIN_INVERTER) $master])} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

proc cleared_by_reset {inst} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $::reset_nets [$net getName]]} {
        return 1
      }
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }
  foreach net $nets {
    if {$net ne "NULL" && [dict exists $::reset_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

set flops {}
set entries {}
set reset_count 0
foreach inst [$block getInsts] {
  if {![string match $::env(CHAIN_FLOP) [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    error "scan flop $name has no clock"
  }
  lassign [centre $inst] x y
  lappend flops $inst
  set reset [expr {[dict size $reset_nets] ? [cleared_by_reset $inst] : 1}]
  incr reset_count $reset
  lappend entries [json_object name [json_string $name] x $x y $y clock [json_string [dict get $clock_of $name]] \
    reset [expr {$reset ? "true" : "false"}]]
}
puts "scan flops cleared by the reset port: $reset_count of [llength $flops]"

# ----------------------------------------------------------------------------
# Chain ports, and chains that pass through a partition
# ----------------------------------------------------------------------------
set ports {}
set through {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
    continue
  }
  lassign [centre $bterm] x y
  lappend ports [json_string $name] "\[$x, $y\]"
  # A partition's chain passes the top's port buffers, and inverter pairs
  # that repair put there, on both sides
  if {$direction eq "in" && $index ni $::env(CHAIN_INDICES) && [$bterm getNet] ne "NULL"} {
    set net [$bterm getNet]
    set inversions 0
    for {set hops 0} {$hops < 32} {incr hops} {
      set loads [loads_of $net]
      if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
        break
      }
      incr inversions [is_inverter [[lindex $loads 0] getInst]]
      set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    for {set hops 0} {$hops < 32} {incr hops} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        break
      }
      incr inversions [is_inverter [$driver getInst]]
      set net [[input_iterm [$driver getInst]] getNet]
    }
    set loads [$bterm getNet]
    for {set hops 0} {$hops < 32} {incr hops} {
      set iterms [loads_of $loads]
      if {[llength $iterms] != 1 || ![is_repeater [[lindex $iterms 0] getInst]]} {
        break
      }
      set loads [[output_iterm [[lindex $iterms 0] getInst]] getNet]
    }
    set reached 0
    foreach iterm [$loads getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        incr reached
        lappend through [json_object port [json_string $name] instance [json_string [$inst getName]] \
          master [json_string [[$inst getMaster] getName]] pin [json_string [[$iterm getMTerm] getName]] \
          inversions $inversions]
      }
    }
    if {$reached != 1} {
      error "$name reaches $reached partition pins through its buffers, not one"
    }
  }
}

set port_fields {}
foreach {name place} $ports {
  lappend port_fields "$name: $place"
}
set query_path $::env(FLOW_LEVEL_DIR)/scan_query.json
set handle [open $query_path w]
puts $handle [json_object design [json_string $::env(FLOW_DESIGN)] \
  chains "\[[join $::env(CHAIN_INDICES) {, }]\]" ports "\{[join $port_fields {, }]\}" \
  through "\[[join $through {, }]\]" flops "\[\n[join $entries ",\n"]\]"]
close $handle

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set plan_path $::env(FLOW_LEVEL_DIR)/scan_plan.txt
set planner [list $::env(PYTHON) $::env(FLOW_DIR)/scan_plan.py --query $query_path --plan $plan_path \
  --table $::env(FLOW_LEVEL_DIR)/scan_chains.tsv --mix-clocks $::env(CHAIN_MIX_CLOCKS) \
  --sync-first $::env(CHAIN_SYNC_FIRST) --sync-words $::env(CHAIN_SYNC_WORDS) \
  --end-flops $::env(CHAIN_END_FLOPS)]
if {[llength $through]} {
  lappend planner --blocks-dir [file dirname $::env(FLOW_LEVEL_DIR)]
}
puts [exec {*}$planner]

# One line a record: chain INDEX SCAN_IN SCAN_OUT, then cell NAME or lockup
set plan {}
set handle [open $plan_path]
while {[gets $handle line] >= 0} {
  set kind [lindex [split $line " "] 0]
  set rest [string range $line [string length "$kind "] end]
  switch -- $kind {
    chain {
      lassign [split $rest " "] index scan_in scan_out
      lappend plan [dict create index $index scan_in $scan_in scan_out $scan_out cells {} lockups {}]
    }
    cell {
      set chain [lindex $plan end]
      dict lappend chain cells $rest
      lset plan end $chain
    }
    lockup {
      set chain [lindex $plan end]
      dict lappend chain lockups [llength [dict get $chain cells]]
      lset plan end $chain
    }
    default {
      error "scan plan line not read: $line"
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc fresh_net {stem} {
  set name $stem
  set number 0
  while {[$::block findNet $name] ne "NULL"} {
    set name ${stem}_[incr number]
  }
  return [odb::dbNet_create $::block $name]
}

# Scan input net of a chain: the port's net, or the output of its buffer
proc chain_start {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [fresh_net $port]
    $bterm connect $net
  }
  for {set hops 0} {$hops < 8} {incr hops} {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# The scan output port is tied low until the chain replaces the tie. The
# buffers between the tie and the port are kept as the port's drivers.
proc chain_end {port net} {
  set bterm [$::block findBTerm $port]
  set sink [$bterm getNet]
  set load_iterm NULL
  for {set hops 0} {$hops < 8} {incr hops} {
    set driver [driver_iterm $sink]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set load_iterm [input_iterm [$driver getInst]]
    set sink [$load_iterm getNet]
  }
  if {$driver ne "NULL" && [string match $::env(CHAIN_TIE) [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    if {$load_iterm ne "NULL"} {
      $load_iterm disconnect
      $load_iterm connect $net
    } else {
      $driver disconnect
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CHAIN_PORT_BUFFER)] \
        ${port}_scan_buffer]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $sink
      $buffer setLocation [[$tie getBBox] xMin] [[$tie getBBox] yMin]
      $buffer setPlacementStatus PLACED
    }
    set tie_net [[output_iterm $tie] getNet]
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      if {$tie_net ne "NULL" && ![llength [$tie_net getITerms]]} {
        odb::dbNet_destroy $tie_net
      }
    }
  } else {
    error "$port is not tied low behind its buffers, so its chain end is not known"
  }
}

set lockup_master [[ord::get_db] findMaster $::env(CHAIN_LOCKUP)]
set lockups 0
set stitched 0
foreach chain $plan {
  set net [chain_start [dict get $chain scan_in]]
  set cells [dict get $chain cells]
  set breaks [dict get $chain lockups]
  for {set place 0} {$place < [llength $cells]} {incr place} {
    set flop [$block findInst [lindex $cells $place]]
    if {$place in $breaks} {
      # A lockup latch on the clock of the previous flop holds its bit over
      # the rising edge of the next clock.
      set previous [$block findInst [lindex $cells [expr {$place - 1}]]]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_[incr lockups]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [fresh_net scan_lockup_$lockups]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[lrange [$previous getLocation] 0 1]
      $latch setPlacementStatus PLACED
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [fresh_net scan_[dict get $chain index]_$place]
      $output connect $net
    }
    incr stitched
  }
  chain_end [dict get $chain scan_out] $net
}
if {$stitched != [llength $flops]} {
  error "$stitched of [llength $flops] scan flops stitched"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No scan input left on its own flop's output
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    error "scan flop [$flop getName] is on no chain"
  }
}

# Scan enable through a buffer tree: every enable pin reached from the port
# through buffers and pairs of inverters, and no net of the tree too wide
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set reached [dict create]
set widest 0
set pending [list $enable_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inversions]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::env(CHAIN_BUFFER) $master] || [regexp $::env(CHAIN_INVERTER) $master]} {
      set odd [regexp $::env(CHAIN_INVERTER) $master]
      lappend pending [[output_iterm $inst] getNet] [expr {$inversions + $odd}]
    } else {
      dict set reached [$inst getName]/[[$iterm getMTerm] getName] $inversions
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set enables 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set key [$inst getName]/SE
  if {![dict exists $reached $key]} {
    error "scan enable pin $key is not on the scan enable tree"
  }
  if {[dict get $reached $key] % 2} {
    error "scan enable pin $key is inverted"
  }
  incr enables
}
if {$widest > $::env(CHAIN_ENABLE_FANOUT)} {
  error "a scan enable net drives $widest pins, over $::env(CHAIN_ENABLE_FANOUT)"
}
puts "scan enable: $enables enable pins, widest net of the tree $widest pins"
puts "scan stitch: $stitched flops on [llength $plan] chains, $lockups lockup latches"

# The chains load the outputs of port registers, so setup is repaired again
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
report_worst_slack -max
report_tns

flow_save
