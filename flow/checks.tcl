# Placement gate checks

# Read the constraints and stop on gaps
# The reader only warns on a query that finds nothing and goes on, so its report is kept and every line that
# matches the pattern given in FLOW_UNMATCHED counts as a constraint that matches nothing.
proc read_checked_sdc {path} {
    if {![info exists ::env(FLOW_UNMATCHED)] || $::env(FLOW_UNMATCHED) eq ""} {
        error "checks: FLOW_UNMATCHED is not set, so unmatched constraints can't be found"
    }
    utl::teeStringBegin
    set status [catch {read_sdc $path} message]
    set report [utl::teeStringEnd]
    if {$status} {
        error "checks: $path did not read: $message"
    }
    set unmatched [lsearch -all -inline -regexp [split $report "\n"] $::env(FLOW_UNMATCHED)]
    if {[llength $unmatched] > 0} {
        error "checks: [llength $unmatched] constraints in $path match nothing:\n[join $unmatched \n]"
    }
    puts "checks: $path read, no constraint matches nothing"
}

# Stop on an unconstrained endpoint
# An endpoint counts as constrained when the timer gives it a setup slack. A path bounded only by set_max_delay
# from an asynchronous port has one, although the constraint check of the timer calls such an endpoint unconstrained.
proc check_constrained_endpoints {} {
    set endpoints [sta::endpoints]
    if {[llength $endpoints] == 0} {
        error "checks: the timer finds no endpoints"
    }
    set faults {}
    foreach pin $endpoints {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e29} {
            lappend faults "[get_full_name $pin] (setup slack $slack)"
        }
    }
    if {[llength $faults] > 0} {
        error "checks: [llength $faults] unconstrained endpoints:\n[join [lrange $faults 0 19] \n]"
    }
    puts "checks: [llength $endpoints] endpoints, every one constrained"
}

# Stop on a macro that is loose, off the grid, outside the core or on another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {$grid <= 0} {
        error "checks: the technology gives no manufacturing grid"
    }
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            lappend faults "$name is $status, not fixed"
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults [format "%s origin %.4f %.4f is off the %d dbu grid" $name \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $grid]
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                    [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "checks: [llength $faults] illegal macros:\n[join $faults \n]"
    }
    puts "checks: [llength $macros] macros fixed, on the grid, inside the core and apart"
}

# Stop on a supply pin that is not on its rail
# Every power pin must be on VDD and every ground pin on VSS, macros and hardened blocks included.
proc check_supplies {} {
    set rails {POWER VDD GROUND VSS}
    set faults {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {![dict exists $rails $type]} continue
            incr pins
            set net [$pin getNet]
            set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$name ne [dict get $rails $type]} {
                lappend faults "[$inst getName]/[[$pin getMTerm] getName] is on $name"
            }
        }
    }
    if {$pins == 0} {
        error "checks: no supply pins found"
    }
    if {[llength $faults] > 0} {
        error "checks: [llength $faults] supply pins off their rail:\n[join [lrange $faults 0 19] \n]"
    }
    puts "checks: $pins supply pins on VDD and VSS"
}
