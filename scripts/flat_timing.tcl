# Flat timing of the top with its tiles

source [file join [file dirname [info script]] read_views.tcl]
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set label "$mode $corner"

# Judge setup and hold over the whole design
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e29} {
        item "$check $label" 0 "no constrained path"
        continue
    }
    item "$check $label" [expr {$worst >= 0.0}] [format "worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
        > $out/$check.rpt
}

# Find the paths that cross a tile boundary
# Paths into a tile pass its input pins and paths out of it its output pins. Each list is ranked by slack.
set inputs {}
set outputs {}
foreach tile $tiles {
    lappend inputs {*}[get_pins -filter "direction == input" [get_full_name $tile]/*]
    lappend outputs {*}[get_pins -filter "direction == output" [get_full_name $tile]/*]
}
puts "flat timing: [llength $inputs] tile input pins, [llength $outputs] tile output pins"
foreach {check side} {setup max hold min} {
    foreach {way pins} [list into $inputs out_of $outputs] {
        set found {}
        foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
            lappend found [list [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
        set name "crossing $check [string map {_ " "} $way] tiles $label"
        if {[llength $found] == 0} {
            item $name 0 "no path found"
            continue
        }
        set found [lsort -real -index 0 $found]
        lassign [lindex $found 0] slack start end
        item $name [expr {$slack >= 0.0}] [format "worst slack %.1f ps from %s to %s" $slack $start $end]
        foreach path [lrange $found 1 4] {
            puts [format "flat timing: %s, next %.1f ps from %s to %s" $name {*}$path]
        }
        report_checks -through $pins -path_delay $side -group_path_count 5 -format full_clock_expanded \
            > $out/crossing_${check}_$way.rpt
    }
}

finish "flat timing $label"
