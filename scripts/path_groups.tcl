# Setup endpoints under a slack threshold

# Read the slow corner alone, as sign-off times each corner in a session of its own
source $::env(FLOW_DIR)/libraries.tcl
foreach lib [expr {[info exists ::env(MACRO_LIBS_SLOW)] ? $::env(MACRO_LIBS_SLOW) : ""}] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/checks.tcl
source [file join [file dirname [info script]] output_budgets.tcl]
set level $::env(PATHS_LEVEL)
set threshold $::env(PATHS_THRESHOLD)
set out $::env(PATHS_OUT)
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set scan_en [expr {[info exists ::env(PATHS_SCAN_EN)] ? $::env(PATHS_SCAN_EN) : "free"}]

# Stop on a wrong setting or a missing input
if {$flow_corner ne "SS"} {
    error "paths: FLOW_CORNER is $flow_corner, and the table is taken at SS"
}
if {$level ni {ttp_tile ttp_top}} {
    error "paths: PATHS_LEVEL is $level, not ttp_tile or ttp_top"
}
if {![string is double -strict $threshold]} {
    error "paths: PATHS_THRESHOLD is $threshold, not a number of ps"
}
if {$scan_en ni {free held}} {
    error "paths: PATHS_SCAN_EN is $scan_en, not free or held"
}
foreach path [concat $::env(PATHS_DB) $::env(PATHS_SDC) $spef] {
    if {![file readable $path]} {
        error "paths: $path is missing"
    }
}
file mkdir $out
puts "paths: $level from $::env(PATHS_DB), under $threshold ps at $flow_corner, scan_en $scan_en"

# Read the layout and its constraints
# A database with parasitics is timed on its built tree. Without them it is timed as placed, with ideal clocks.
# The wires are read before the constraints, so that the port budgets count from the register nearest the mean
# clock arrival on these wires, and again after them, because the timer keeps the reduced nets from before the
# constraints' output loads.
read_db $::env(PATHS_DB)
set scene [[lindex [sta::scenes] 0] name]
source [file join [file dirname [info script]] .. tools check_timer.tcl]
set ::clock_tree_built [expr {$spef ne ""}]
if {$spef ne ""} {
    read_spef $spef
}
hold_output_budgets
read_checked_sdc $::env(PATHS_SDC)
if {$::clock_tree_built} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}

# Free scan_en as the layout flow does
# The layout flow times scan_en against the functional clock with the grade's stated relation. Held, scan_en stays
# at 0 as the constraints set it, which is sign-off's view.
if {$scan_en eq "free"} {
    unset_case_analysis [get_ports scan_en]
    relate_scan_enable
}

# Read or estimate the parasitics
if {$spef ne ""} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
foreach budget [set_output_budgets] {
    puts "paths: output budget $budget"
}
puts [format "paths: worst setup %.1f ps at %s" [worst_slack -max -scene $scene] $flow_corner]

# Find the worst path to every endpoint under the threshold
# An endpoint checked in two path groups is kept once, with its worse path.
set found [find_timing_paths -path_delay max -scenes $scene -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $threshold -sort_by_slack]
set worst {}
foreach path $found {
    set slack [get_property $path slack]
    if {$slack >= $threshold} continue
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst $name] || $slack < [get_property [dict get $worst $name] slack]} {
        dict set worst $name $path
    }
}
puts "paths: [dict size $worst] endpoints under $threshold ps from [llength $found] paths"

# Count the endpoints under the threshold one by one
# A count that differs from the paths found means that a path was lost.
# The timer also lists a full adder's unloaded carry output, with the slack of the sum behind it. No check ends
# there, so such cell outputs are only counted.
set under 0
set unloaded 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $threshold} continue
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr unloaded
        continue
    }
    incr under
}
puts "paths: $unloaded cell outputs without a check left out"
if {$under != [dict size $worst]} {
    error "paths: $under endpoints have setup slack under $threshold ps, but [dict size $worst] paths were found"
}

# Name the module that holds a path end
# Registers are named by their flattened hierarchy, so the module is the name without its last part. A block
# or memory is its own module, and a cell at the level's root belongs to the level.
proc module_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        return $name
    }
    set at [string last . $name]
    expr {$at < 0 ? $::level : [string range $name 0 [expr {$at - 1}]]}
}

# Find the band columns
# Columns split at the middle of the channels between the south tiles, as in the top's column report. A tile
# level has no columns.
set block [ord::get_db_block]
set column_edges {}
if {[$block findInst u_tile0] ne "NULL"} {
    set column_edges [list [[$block getDieArea] xMin]]
    foreach octant {0 1 2} {
        set west [$block findInst u_tile$octant]
        set east [$block findInst u_tile[expr {$octant + 1}]]
        lappend column_edges [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    }
    puts "paths: band columns split at [lmap edge [lrange $column_edges 1 end] {ord::dbu_to_microns $edge}] um"
}

# Name the band column that holds a path end
proc column_of {pin} {
    if {[llength $::column_edges] == 0 || [get_property $pin is_port]} {
        return -
    }
    set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
    set x [$box xCenter]
    set column 0
    while {$column < 3 && $x >= [lindex $::column_edges [expr {$column + 1}]]} {
        incr column
    }
    return $column
}

# Shorten the masters along a path
# Runs of one master are counted, so a ripple of full adders reads FAx1_R*14.
proc master_list {pins} {
    set masters {}
    set last ""
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            set inst port
            set master port
        } else {
            set inst [get_full_name [get_property $pin instance]]
            set master [string map {_ASAP7_75t ""} [get_property [get_property $pin instance] ref_name]]
        }
        if {$inst eq $last} continue
        set last $inst
        lappend masters $master
    }
    set runs {}
    foreach master $masters {
        if {[llength $runs] > 0 && [lindex $runs end 0] eq $master} {
            lset runs end 1 [expr {[lindex $runs end 1] + 1}]
        } else {
            lappend runs [list $master 1]
        }
    }
    list [expr {[llength $masters] - 2}] [join [lmap run $runs {expr {[lindex $run 1] > 1 ? [join $run *] : [lindex $run 0]}}] " "]
}

# Read the last clock arrival of one side of a path report
# The report gives times in seconds. A side without a clock path has no arrival.
proc side_arrival {text from to} {
    set start [string first "\"$from\"" $text]
    set end [string first "\"$to\"" $text $start]
    if {$start < 0 || $end < 0} {
        return ""
    }
    set arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} [string range $text $start $end]]
    if {[llength $arrivals] == 0} {
        return ""
    }
    format %.1f [expr {[lindex $arrivals end] * 1e12}]
}

# Write one row per endpoint
# The launch clock arrival comes from the path's clock report, since the timer gives no launch latency for a
# path from an input port. The report counts it from the clock's first rising edge, so whole periods are taken
# off, which holds while the insertion delay stays under one period. Its slack and capture arrival must agree
# with the path found above.
set table [open $out/${level}_setup.tsv w]
puts $table "# $level setup endpoints under $threshold ps at $flow_corner, scan_en $scan_en, from $::env(PATHS_DB)"
puts $table [join {endpoint slack_ps startpoint launch_ps capture_ps crpr_ps depth start_module end_module start_column \
    end_column path_group masters} \t]
set rows {}
foreach {name path} $worst {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    with_output_to_variable text {report_checks -through $start -to $end -path_delay max -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1 -format json}
    if {![regexp {"slack": ([-+0-9.eE]+)} $text -> report_slack]} {
        error "paths: no path report from [get_full_name $start] to $name"
    }
    set slack [get_property $path slack]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set report_capture [side_arrival $text target_clock_path data_arrival_time]
    if {abs($report_slack * 1e12 - $slack) > 0.1 ||
            ($report_capture ne "" && abs($report_capture - $capture) > 0.1)} {
        error [format "paths: the report from %s to %s reads %.2f ps of slack, the search %.2f ps" \
            [get_full_name $start] $name [expr {$report_slack * 1e12}] $slack]
    }
    set launch [side_arrival $text source_clock_path source_path]
    set launch_clock [get_property $path startpoint_clock]
    if {$launch ne "" && $launch_clock ne ""} {
        set period [get_property $launch_clock period]
        set launch [format %.1f [expr {$launch - $period * floor($launch / $period)}]]
    }
    lassign [master_list [lmap point [get_property $path points] {get_property $point pin}]] depth masters
    lappend rows [list $slack [join [list $name [format %.3f $slack] [get_full_name $start] \
        [expr {$launch eq "" ? "-" : $launch}] [format %.1f $capture] [format %.1f [expr {[$path check_crpr] * 1e12}]] \
        $depth [module_of $start] [module_of $end] [column_of $start] [column_of $end] [$path path_group_name] $masters] \t]]
}
foreach row [lsort -real -index 0 $rows] {
    puts $table [lindex $row 1]
}
puts $table "# rows [llength $rows]"
close $table

# Count the endpoints of each path group
set counts {}
foreach {name path} $worst {
    dict incr counts [$path path_group_name]
}
dict for {group count} $counts {
    puts "paths: path group $group, $count endpoints"
}
puts "paths: [llength $rows] rows written to $out/${level}_setup.tsv"
