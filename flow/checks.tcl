# Layout checks and clock reports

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

# Relate the freed scan enable to the clock
# A grade may give scan_en's paths a stated relation in constraints/LEVEL_GRADE_scan_en.sdc. Without that file the
# level's own rule, given as the arguments, stands.
proc relate_scan_enable {args} {
    set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
    set path constraints/$::env(FLOW_TOP)_${grade}_scan_en.sdc
    if {$grade ne "" && [file exists $path]} {
        read_checked_sdc $path
    } elseif {[llength $args] > 0} {
        uplevel #0 [join $args]
    }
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

# Report the clock tree at every loaded corner
# A register's arrival is taken midway between its early and late arrival, and skew is the spread of these, so
# clock gates count as no sinks. Port registers are those that a data input reaches or that reach an output, scan
# ends included. scan_en and test_mode reach every flop and are left out.
proc report_clock_tree {stage clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {1 in [lmap out $outputs {sta::is_clock $out}]} continue
        lappend sinks $pin
    }
    if {[llength $sinks] == 0} {
        error "checks: $clock reaches no registers"
    }
    set sources {}
    foreach other [all_clocks] {
        lappend sources {*}[lmap source [get_property $other sources] {get_full_name $source}]
    }
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_name $port] in [concat scan_en test_mode $sources]} continue
        lappend inputs $port
    }
    set port_cells {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -only_cells]] {
        dict set port_cells [get_full_name $cell] 1
    }
    set head "($clock ^) r "
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set arrivals {}
        set port_arrivals {}
        foreach pin $sinks {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "checks: no arrival of $clock at [get_full_name $pin] at $corner"
            }
            set arrival [expr {($early + $late) / 2.0}]
            lappend arrivals $arrival
            if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
                lappend port_arrivals $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        set offsets [lmap arrival $port_arrivals {expr {$arrival - $mean}}]
        puts [format "%s: %s at %s, %d registers, insertion %.1f to %.1f ps, skew %.1f ps, mean %.1f ps; %d port registers %+.1f to %+.1f ps from the mean" \
            $stage $clock $corner [llength $arrivals] $first $last [expr {$last - $first}] $mean \
            [llength $port_arrivals] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    set slew 0.0
    foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts [format "%s: %s clock pin slew at most %.1f ps over the loaded corners" $stage $clock $slew]
}

# Stop on a scan enable without a buffer tree
proc check_scan_enable {port limit} {
    set endpoints [get_fanout -from [get_ports $port] -endpoints_only]
    set ends {}
    foreach pin $endpoints {
        dict set ends [get_full_name [$pin instance]] 1
    }
    set nets [list [get_nets -of_objects [get_ports $port]]]
    foreach cell [get_fanout -from [get_ports $port] -only_cells] {
        if {[get_full_name $cell] eq "" || [dict exists $ends [get_full_name $cell]]} continue
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set largest 0
    foreach net $nets {
        set largest [expr {max($largest, [llength [get_pins -of_objects $net -filter "direction == input"]])}]
    }
    puts "checks: $port reaches [llength $endpoints] pins over [llength $nets] nets, largest fanout $largest"
    if {$largest > $limit} {
        error "checks: a net behind $port drives $largest pins, over $limit"
    }
}

# Stop on any violation in a router report
proc check_router_violations {path} {
    set report [open $path]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "checks: $violations router violations in [file tail $path]"
    if {$violations > 0} {
        error "checks: $violations router violations, listed in $path"
    }
}
