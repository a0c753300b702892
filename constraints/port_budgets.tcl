# ============================================================================
# port_budgets.tcl: port delays of a partition from the budget table
# ============================================================================

set port_budget_table [file join [file dirname [file normalize [info script]]] port_budgets.tsv]

# Lane k of a return vector is bits [W*k+W-1 : W*k] of each field
proc port_budget_lanes {pattern lanes} {
    set prefix [string trimright $pattern *]
    set names {}
    foreach lane $lanes {
        foreach {field width} {credit 4 valid 1 core 2 epoch 2 addr 24 beats 11} {
            for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
                lappend names "${prefix}${field}\[$bit\]"
            }
        }
    }
    return [get_ports $names]
}

# Layout only: a partition's flow may ask the output groups that
# PORT_TIGHTEN_GROUPS names ('|' between names) for PORT_TIGHTEN ps more than
# their functional budgets, so that its repair builds the paths to them faster than the
# budgets alone ask. Sign-off, the checks and the timing views (PWE_SDC_VIEWS)
# read the budgets as the table gives them.
proc port_budget_tightened {} {
    if {[info exists ::env(PWE_SDC_VIEWS)] && $::env(PWE_SDC_VIEWS)} {
        return {}
    }
    if {![info exists ::env(PORT_TIGHTEN_GROUPS)] || $::env(PORT_TIGHTEN_GROUPS) eq ""} {
        return {}
    }
    if {![info exists ::env(PORT_TIGHTEN)] || ![string is double -strict $::env(PORT_TIGHTEN)]} {
        error "port_budgets.tcl: PORT_TIGHTEN_GROUPS set without a PORT_TIGHTEN in ps"
    }
    return [lmap name [split $::env(PORT_TIGHTEN_GROUPS) |] {string trim $name}]
}

proc apply_port_budgets {level mode grade outside} {
    set handle [open $::port_budget_table]
    set rows 0
    set groups {}
    foreach line [split [read $handle] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 9} {
            close $handle
            error "port_budgets.tsv: unparsed row: $line"
        }
        lassign $fields row_level group direction patterns lanes func func_1200 shift hold
        if {$row_level ne $level} {
            continue
        }
        if {$lanes eq ""} {
            set ports [get_ports $patterns]
        } else {
            set ports [port_budget_lanes $patterns $lanes]
        }
        if {$mode eq "shift"} {
            set budget $shift
        } elseif {$grade == 1200} {
            set budget $func_1200
        } else {
            set budget $func
        }
        if {$mode ne "shift" && $direction eq "output" && $group in [port_budget_tightened]} {
            set budget [expr {$budget + $::env(PORT_TIGHTEN)}]
        }
        set_${direction}_delay {*}$outside -max $budget $ports
        set_${direction}_delay {*}$outside -min $hold   $ports
        if {$direction eq "output"} {
            lappend groups $group
        }
        incr rows
    }
    close $handle
    foreach name [port_budget_tightened] {
        if {$name ni $groups} {
            error "port_budgets.tsv: no output group '$name' of $level to tighten"
        }
    }
    if {!$rows} {
        error "port_budgets.tsv: no budget for $level"
    }
}
