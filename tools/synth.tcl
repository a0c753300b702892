# ============================================================================
# synth.tcl: gatesyn synthesis of one level at SS
# ============================================================================

set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
set split   [lsearch -exact $argv --]
set options [lrange $argv 2 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
if {$split < 2 || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR \[NAME=VALUE ..\] -- RTL_FILES.."
}
file mkdir $out_dir

set threshold_types {RVT LVT}
set slvt_limit 32.0
set parameters {}
set blackboxes {}
set box_views {}
set sdc_file constraints/$level.sdc
foreach option $options {
    lassign [split $option =] name value
    switch -- $name {
        vt         { set threshold_types [split $value ,] }
        parameter  { lappend parameters [string range $option [string length parameter=] end] }
        blackbox   { lappend blackboxes $value }
        box_lib    { lappend box_views $value }
        slvt_limit { set slvt_limit $value }
        sdc        { set sdc_file $value }
        default    { error "synth.tcl: unknown option $option" }
    }
}

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $threshold_types {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last: their typical views would otherwise set the units.
switch -- $level {
    pwe_slice    { read_liberty $lib_dir/fakeram7_64x256.lib }
    pwe_prefetch { read_liberty $lib_dir/fakeregfile_64x64.lib }
}
foreach view $box_views {
    read_liberty $view
}

# Weak cells as in the platform. Scan and clock gate cells come later in the
# layout flow, and flops without a scan twin are barred so that every
# register maps to DFFHQN, which the layout swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach parameter $parameters {
    read_rtl -parameter $parameter
}
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $level {*}$sources

# Registers keep their names and polarity for the equivalence proof and for
# sign-off's register-by-register comparison with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' clock edge, so the clock gets no
# estimated tree ahead of them.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also one whose enable is constant, and the
# SRAM gates keep their size.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R || ref_name == ICGx5_ASAP7_75t_R"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] instantiated clock gates kept"


# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results           > $out_dir/synth_results.txt
report_cell_usage -flat  > $out_dir/synth_cells.txt
report_checks -path_count 20 -format end > $out_dir/synth_endpoints.txt
report_checks            > $out_dir/synth_path.txt
report_estimate          > $out_dir/synth_estimate.txt

# ----------------------------------------------------------------------------
# Summary: cells by type and threshold, area, slack
# ----------------------------------------------------------------------------

set by_type   {}
set area_of   {}
set by_vt     {}
set area      0.0
set registers 0
set total     0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    set area [expr {$area + $cell_area}]
    incr total
    if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
        dict incr by_vt $vt
    } else {
        set kind $master
        dict incr by_vt macro
    }
    dict incr by_type $kind
    dict set area_of $kind [expr {([dict exists $area_of $kind] ? [dict get $area_of $kind] : 0.0) + $cell_area}]
    if {[string match DFF* $kind] || [string match SDF* $kind]} {
        incr registers
        if {![string match DFFHQN* $kind]} {
            error "synth.tcl: $cell maps to $master, which has no scan twin"
        }
    }
}

set slvt [expr {[dict exists $by_vt SL] ? [dict get $by_vt SL] : 0}]
set slvt_share [expr {100.0 * $slvt / $total}]
set slack [worst_slack -max]

set report [open $out_dir/synth_report.txt w]
puts $report "level            $level"
puts $report "parameters       [expr {[llength $parameters] ? [join $parameters] : {default}}]"
puts $report "cells            $total"
puts $report "registers        $registers"
puts $report [format "area_um2         %.1f" $area]
puts $report [format "worst_slack_ps   %.1f" $slack]
foreach vt {R L SL macro} {
    set count [expr {[dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0}]
    puts $report [format "cells_%-10s %d" $vt $count]
}
puts $report [format "slvt_percent     %.1f" $slvt_share]
puts $report ""
puts $report [format "%-28s %8s %12s" type cells area_um2]
foreach kind [lsort [dict keys $by_type]] {
    puts $report [format "%-28s %8d %12.2f" $kind [dict get $by_type $kind] [dict get $area_of $kind]]
}
close $report

if {$slvt_share > $slvt_limit} {
    error [format "synth.tcl: SLVT is %.1f%% of the cells, above %g%%" $slvt_share $slvt_limit]
}
