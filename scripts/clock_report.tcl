# Clock tree figures of one level

source [file join [file dirname [info script]] read_views.tcl]
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set label "$level $mode $corner"

# Limits and targets at this level, in ps
# The plan's targets are printed beside each limit and do not decide a verdict. Sign-off's own limit on port
# registers, 5 % of the period, is printed too.
set insertion_limit 595
set insertion_target 450
set block_skew_limit 100
set block_skew_target 90
set tile_skew_limit 80
set tile_skew_target 60
set port_offset_limit 30
set port_offset_signoff [format %.0f [expr {0.05 * [get_property [get_clocks core_clk] period]}]]
set slew_limit 60
set slew_target 50

# Compare a figure with its target
proc against {value target} {
    expr {$value <= $target ? "target $target ps met" : "target $target ps missed"}
}

# Find the tile instance that holds a pin
proc tile_of {name} {
    foreach tile $::tile_names {
        if {[string first "$tile/" $name] == 0} {
            return $tile
        }
    }
    return ""
}
set tile_names [lmap tile $tiles {get_full_name $tile}]

# Collect the sinks of the tree
# A sink is a register or memory clock pin. Clock gates are part of the tree and are left out.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set outputs [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ($clocks)"
        continue
    }
    lappend sinks [list $pin [lindex $clocks 0]]
}
item "sinks $label" [expr {[llength $sinks] > 0 && [llength $unclocked] == 0}] \
    "[llength $sinks] sinks with one clock, [llength $unclocked] with none or several [lrange $unclocked 0 4]"

# Read each sink's arrival of the rising edge
# The arrival is taken midway between the early and late arrivals, as the port budgets take it. The insertion
# delay is the late arrival, counted from the clock edge at the port, so it includes the SDC's driving cell.
set table [open $out/sinks.tsv w]
puts $table "pin\tclock\tkind\tearly_ps\tlate_ps\tmiddle_ps"
set arrivals {}
set failed_reads {}
foreach sink $sinks {
    lassign $sink pin clock
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        lappend failed_reads $name
        continue
    }
    set ref [get_property [get_property $pin instance] ref_name]
    set tile [tile_of $name]
    if {![regexp {_ASAP7_75t_} $ref]} {
        set kind macro
    } elseif {$tile ne ""} {
        set kind tile
    } else {
        set kind register
    }
    set middle [expr {($early + $late) / 2.0}]
    set cell [get_full_name [get_property $pin instance]]
    dict set arrivals $name [list $clock $kind $tile $early $late $middle $cell]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $name $clock $kind $early $late $middle]
}
close $table
item "arrivals $label" [expr {[llength $failed_reads] == 0}] \
    "[dict size $arrivals] sinks read, [llength $failed_reads] without a rising-edge arrival [lrange $failed_reads 0 4]"
if {[dict size $arrivals] == 0} {
    finish "clocks $label"
}

# Judge the insertion delay
set latest -1e30
set latest_pin ""
dict for {name data} $arrivals {
    set late [lindex $data 4]
    if {$late > $latest} {
        set latest $late
        set latest_pin $name
    }
}
item "insertion $label" [expr {$latest <= $insertion_limit}] \
    [format "latest %.1f ps at %s, limit %d ps, %s" $latest $latest_pin $insertion_limit [against $latest $insertion_target]]

# Judge the skew block-wide
# Both clocks, the memories and, at the top, the tiles' own registers count.
set middles [lsort -real [lmap {name data} $arrivals {lindex $data 5}]]
set spread [expr {[lindex $middles end] - [lindex $middles 0]}]
item "skew block-wide $label" [expr {$spread <= $block_skew_limit}] \
    [format "arrivals %.1f to %.1f ps over %d sinks, skew %.1f ps, limit %d ps, %s" [lindex $middles 0] [lindex $middles end] \
        [llength $middles] $spread $block_skew_limit [against $spread $block_skew_target]]

# Judge the skew inside each tile
set groups {}
dict for {name data} $arrivals {
    set group [expr {$level eq "ttp_tile" ? $level : [lindex $data 2]}]
    if {$group ne ""} {
        dict lappend groups $group [lindex $data 5]
    }
}
set worst_spread -1.0
set worst_group ""
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    set group_spread [expr {[lindex $values end] - [lindex $values 0]}]
    puts [format "clocks: %s, skew inside %s %.1f ps over %d sinks" $label $group $group_spread [llength $values]]
    if {$group_spread > $worst_spread} {
        set worst_spread $group_spread
        set worst_group $group
    }
}
if {[dict size $groups] == 0} {
    item "skew inside tiles $label" 0 "no tile sinks found"
} else {
    item "skew inside tiles $label" [expr {$worst_spread <= $tile_skew_limit}] \
        [format "worst %.1f ps in %s, limit %d ps, %s" $worst_spread $worst_group $tile_skew_limit \
            [against $worst_spread $tile_skew_target]]
}

# Find the port registers
# They are this level's own registers that a data input reaches or that drive an output. Clock, test and
# reset ports are left out: the test ports reach every flop, and an asynchronous reset is bounded without clock
# latency. Tile registers belong to the tile level, which is judged on its own.
set excluded [dict get {ttp_tile {scan_en test_mode} ttp_top {scan_en test_mode core_rst_n axi_rst_n}} $level]
set sources {}
foreach clock [all_clocks] {
    lappend sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $sources $excluded]} {
        lappend data_inputs $port
    }
}
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    dict set port_cells [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_property $pin instance]] 1
}

# Judge the port registers against their level's mean
set means {}
dict for {name data} $arrivals {
    lassign $data clock kind
    if {$kind eq "register"} {
        dict lappend means $clock [lindex $data 5]
    }
}
set offsets {}
dict for {name data} $arrivals {
    lassign $data clock kind tile early late middle cell
    if {$kind ne "register" || ![dict exists $port_cells $cell]} continue
    set values [dict get $means $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend offsets [list [expr {$middle - $mean}] $name $clock]
}
if {[llength $offsets] == 0} {
    item "port registers $label" 0 "no port registers found"
} else {
    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] low low_pin
    lassign [lindex $offsets end] high high_pin
    set worst [expr {max(abs($low), abs($high))}]
    dict for {clock values} $means {
        puts [format "clocks: %s, mean arrival of %s over %d registers %.1f ps" $label $clock [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    item "port registers $label" [expr {$worst <= $port_offset_limit}] \
        [format "%d port registers from %+.1f ps (%s) to %+.1f ps (%s) off their clock's mean, budget %d ps, sign-off limit %d ps" \
            [llength $offsets] $low $low_pin $high $high_pin $port_offset_limit $port_offset_signoff]
}

# Collect every pin of the tree
# The walk stops at hierarchical pins, so it starts again from each tile clock pin that a tree net reaches.
set network {}
set frontier [get_ports $sources]
while {[llength $frontier] > 0} {
    set next {}
    foreach pin [get_fanout -from $frontier -trace_arcs all] {
        set name [get_full_name $pin]
        if {[dict exists $network $name] || ![sta::is_clock $pin]} continue
        dict set network $name $pin
        if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other is_hierarchical] && ![dict exists $network [get_full_name $other]]} {
                dict set network [get_full_name $other] hierarchical
                lappend next $other
            }
        }
    }
    set frontier $next
}

# Judge the slew at every pin of the tree
# The limit holds at the typical corner, and the other corners are reported.
set slews {}
set table [open $out/tree.tsv w]
puts $table "pin\tslew_ps"
dict for {name pin} $network {
    if {$pin eq "hierarchical"} continue
    set slew [get_property $pin slew_max]
    lappend slews [list $slew $name]
    puts $table [format "%s\t%.3f" $name $slew]
}
close $table
set slews [lsort -real -index 0 $slews]
lassign [lindex $slews end] slew slew_pin
set over [llength [lmap entry $slews {expr {[lindex $entry 0] > $slew_limit ? 1 : [continue]}}]]
set detail [format "%d tree pins, slowest %.1f ps at %s, %d over %d ps" [llength $slews] $slew $slew_pin $over $slew_limit]
if {[llength $slews] == 0} {
    item "clock slew $label" 0 "no pins of the tree found"
} elseif {$corner eq "TT"} {
    item "clock slew $label" [expr {$slew <= $slew_limit}] "$detail, limit $slew_limit ps, [against $slew $slew_target]"
} else {
    puts "clocks: $label, $detail (the limit holds at TT)"
}

finish "clocks $label"
