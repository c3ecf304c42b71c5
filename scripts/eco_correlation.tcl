# ECO timing against sign-off's extraction

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set start [clock seconds]

# Read the level as the leakage ECO does
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
set_mode func
read_checked_sdc $::env(FLOW_SDC)

# Read the flow's wires into the slow and fast scenes
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
puts "correlation: flow wires from $::env(FLOW_SPEF)"

# Time sign-off's extraction in scenes of its own
# Both sets of wires sit in one session, so every scene reads the same constraints, port references included.
proc corner_libraries {corner process} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {SIMPLE AO OA INVBUF SEQ} {
            lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach name [list MACRO_LIBS MACRO_LIBS_[string toupper $corner]] {
        if {[info exists ::env($name)]} {
            lappend files {*}$::env($name)
        }
    }
    return $files
}
foreach {corner process variable} {slow SS CORRELATION_SLOW_SPEF fast FF CORRELATION_FAST_SPEF} {
    read_spef -name signoff_$corner $::env($variable)
    define_scene signoff_$corner -mode func -liberty [corner_libraries $corner $process] -spef signoff_$corner
    puts "correlation: sign-off wires at $process from $::env($variable)"
}

# Collect each endpoint's worst slack in one scene
# Path ends carry seconds, and the session's unit is the picosecond.
proc endpoint_slacks {scene side} {
    set slacks {}
    foreach end [sta::find_timing_paths -path_delay $side -scene $scene -group_path_count 100000000 -endpoint_path_count 1] {
        set name [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    if {[dict size $slacks] == 0} {
        error "correlation: no $side paths in scene $scene"
    }
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set timer [worst_slack -$side -scene $scene]
    if {abs($worst - $timer) > 0.05} {
        error [format "correlation: %s %s worst endpoint %.2f ps, but the timer's worst slack is %.2f ps" $scene $side $worst $timer]
    }
    puts [format "correlation: %s %s, %d endpoints, worst %.2f ps" $scene $side [dict size $slacks] $worst]
    return $slacks
}
set columns {
    setup_ss_flow slow max
    setup_ss_signoff signoff_slow max
    hold_ff_flow fast min
    hold_ff_signoff signoff_fast min
    hold_ss_flow slow min
    hold_ss_signoff signoff_slow min
}
set tables {}
foreach {column scene side} $columns {
    dict set tables $column [endpoint_slacks $scene $side]
}

# Write one row per endpoint
# An endpoint without a path in a scene gets "none" in that column. The closing count shows that the table is whole.
set endpoints {}
dict for {column slacks} $tables {
    foreach name [dict keys $slacks] {
        dict set endpoints $name 1
    }
}
set path $out/$top.tsv
set file [open $path.new w]
puts $file [join [concat endpoint [dict keys $tables]] \t]
set gaps 0
foreach name [lsort [dict keys $endpoints]] {
    set row [list $name]
    dict for {column slacks} $tables {
        if {[dict exists $slacks $name]} {
            lappend row [format %.3f [dict get $slacks $name]]
        } else {
            lappend row none
            incr gaps
        }
    }
    puts $file [join $row \t]
}
puts $file "# [dict size $endpoints] endpoints"
close $file
file rename -force $path.new $path
puts "correlation: [dict size $endpoints] endpoints, $gaps empty cells, written to $path"
puts "correlation: finished in [expr {[clock seconds] - $start}] s"
