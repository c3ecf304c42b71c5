# Top stage reports

# Read a tile model's insertion delay
# The model gives the delay from its clock pin to its registers as a max_clock_tree_path arc, in a table over
# the slew at the pin. Returns the index and the rising values.
proc insertion_table {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    set at [string first {max_clock_tree_path} $text $start]
    if {$start < 0 || $at < 0} {
        error "clock report: $lib gives no max_clock_tree_path on core_clk"
    }
    if {![regexp {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} [string range $text $at end] -> template values]} {
        error "clock report: no insertion delay read from $lib"
    }
    set values [split [string map {" " "" "\\" ""} $values] ,]
    if {[llength $values] == 1} {
        return [list {0} $values]
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $at end] -> index]} {
        error "clock report: no index for $template in $lib"
    }
    list [split [string map {" " ""} $index] ,] $values
}

# Insertion delay of a tile model at a slew
proc table_value {table slew} {
    lassign $table index values
    if {[llength $index] == 1 || $slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

# Find each corner's tile model
# Two-corner sessions take them from MACRO_LIBS_SLOW and MACRO_LIBS_FAST, one-corner sessions from MACRO_LIBS.
proc tile_tables {} {
    set found {}
    set sources [expr {[llength [sta::scenes]] > 1 ? {slow MACRO_LIBS_SLOW fast MACRO_LIBS_FAST} : \
        [list [[lindex [sta::scenes] 0] name] MACRO_LIBS]}]
    foreach {corner variable} $sources {
        foreach lib [expr {[info exists ::env($variable)] ? $::env($variable) : ""}] {
            if {[string match ttp_tile* [file tail $lib]]} {
                dict set found $corner [insertion_table $lib]
            }
        }
        if {![dict exists $found $corner]} {
            error "clock report: no tile model for corner $corner in $variable"
        }
    }
    return $found
}

# Rising slew at a pin in one corner
proc pin_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    if {![regexp {\^\s*([0-9.]+):([0-9.]+)} $text -> rise_min rise_max]} {
        error "clock report: no slew read at [get_full_name $pin]: $text"
    }
    return $rise_max
}

# Insertion delay of the tile behind a clock pin
proc tile_insertion {tables pin corner} {
    table_value [dict get $tables $corner] [pin_slew $pin $corner]
}

# Arrival of a clock's rising edge at a pin, midway between early and late, and the late one
proc clock_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock report: no $clock arrival at [get_full_name $pin] in the $corner corner"
    }
    list [expr {($early + $late) / 2.0}] $late
}

proc spread {values} {
    set values [lsort -real $values]
    list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

# Registers on port paths
# Clock, reset and test ports are left out: resets are bounded by set_max_delay and the test ports by the
# shift mode.
proc port_registers {} {
    set inputs [get_ports {hit_* hodo_* accept_* rd_ready s_axi_*}]
    set outputs [all_outputs]
    set names {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set names [get_full_name [get_property $pin instance]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set names [get_full_name [get_property $pin instance]] 1
    }
    return $names
}

# Report the clock figures of a stage
# Every figure is the arrival of the rising edge at the slow and fast corners, midway between early and late.
# Tiles count with the insertion delay of their own model, and the block-wide spread takes in the top's registers,
# the memories and the tiles' registers through their models.
proc report_clock_figures {stage file} {
    set report [open $file w]
    puts $report "# Clock arrivals of ttp_top after $stage, in ps, midway between early and late"
    set tables [tile_tables]
    set ports [port_registers]
    set taps [get_pins -quiet clock_tap_*/Y]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set groups {}
        set late_max 0.0
        set port_arrivals {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            set inst [get_property $pin instance]
            set name [get_full_name $inst]
            if {[string match ICG* [get_property $inst ref_name]] || [get_property $inst is_macro] ||
                    [get_property $inst is_memory]} continue
            set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
            if {[llength $clocks] != 1} continue
            set clock [lindex $clocks 0]
            lassign [clock_arrival $pin $corner $clock] arrival late
            dict lappend groups $clock $arrival
            dict lappend groups all $arrival
            if {[dict exists $ports $name]} {
                dict lappend port_arrivals $clock $arrival
            }
            set late_max [expr {max($late_max, $late)}]
        }
        set insertions {}
        foreach pin [get_pins -quiet u_tile*/core_clk] {
            lassign [clock_arrival $pin $corner core_clk] arrival late
            set insertion [tile_insertion $tables $pin $corner]
            lappend insertions $insertion
            dict lappend groups tiles [expr {$arrival + $insertion}]
            dict lappend groups all [expr {$arrival + $insertion}]
            set late_max [expr {max($late_max, $late + $insertion)}]
        }
        foreach inst [get_cells -quiet -filter "is_memory == 1" *] {
            set pin [get_pins -of_objects $inst -filter "name == clk"]
            lassign [clock_arrival $pin $corner core_clk] arrival late
            dict lappend groups memories $arrival
            dict lappend groups all $arrival
            set late_max [expr {max($late_max, $late)}]
        }
        foreach group {core_clk axi_clk memories tiles all} {
            if {![dict exists $groups $group]} continue
            lassign [spread [dict get $groups $group]] low mean high
            set line [format "%-5s %-9s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f" $corner $group \
                [llength [dict get $groups $group]] $low $mean $high [expr {$high - $low}]]
            puts $report $line
            puts "clock: $line"
        }
        lassign [spread $insertions] low mean high
        set line [format "%-5s tile insertion from the model %.1f to %.1f, latest late arrival %.1f" $corner \
            $low $high $late_max]
        puts $report $line
        puts "clock: $line"
        dict for {clock arrivals} $port_arrivals {
            set mean [lindex [spread [dict get $groups $clock]] 1]
            set offsets [lmap arrival $arrivals {expr {$arrival - $mean}}]
            set line [format "%-5s %-9s %5d port registers, offset from the mean %+.1f to %+.1f" $corner $clock \
                [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            puts $report $line
            puts "clock: $line"
        }
        set slew 0.0
        foreach pin [concat [all_registers -clock_pins -edge_triggered] [get_pins -quiet u_tile*/core_clk]] {
            set slew [expr {max($slew, [pin_slew $pin $corner])}]
        }
        set line [format "%-5s clock-pin slew at most %.1f" $corner $slew]
        puts $report $line
        puts "clock: $line"
        if {[llength $taps] > 0} {
            set arrivals [lmap pin $taps {lindex [clock_arrival $pin $corner core_clk] 0}]
            lassign [spread $arrivals] low mean high
            set line [format "%-5s pin to column tap %.1f to %.1f" $corner $low $high]
            puts $report $line
            puts "clock: $line"
        }
    }
    close $report
}

# Report each stage of the trunk and H-tree from the clock pin to every column tap
# A stage's delay runs from the output of the stage before it to its own output, so it holds the wire and the
# buffer. The distance is between the two cells' centres.
proc report_trunk_stages {stage file} {
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report "# Trunk stages of ttp_top after $stage, in ps and um, midway between early and late"
    foreach tap [lsort [lmap inst [$block getInsts] {expr {[string match clock_tap_* [$inst getName]] ? $inst : [continue]}}]] {
        set path {}
        set inst $tap
        while {$inst ne "NULL"} {
            set path [linsert $path 0 $inst]
            set net [[$inst findITerm A] getNet]
            set inst NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
        }
        foreach scene [sta::scenes] {
            set corner [$scene name]
            set previous 0.0
            set previous_spot [center_of_box [[$block findBTerm core_clk] getBBox]]
            foreach inst $path {
                set pin [get_pins [$inst getName]/Y]
                set arrival [lindex [clock_arrival $pin $corner core_clk] 0]
                set spot [center_of_box [$inst getBBox]]
                set distance [expr {abs([lindex $spot 0] - [lindex $previous_spot 0]) + abs([lindex $spot 1] - [lindex $previous_spot 1])}]
                set input_slew [pin_slew [get_pins [$inst getName]/A] $corner]
                puts $report [format "%-5s %-14s %-22s %-22s %6.1f um  input slew %5.1f  stage %5.1f  arrival %6.1f" \
                    $corner [$tap getName] [$inst getName] [[$inst getMaster] getName] $distance $input_slew \
                    [expr {$arrival - $previous}] $arrival]
                set previous $arrival
                set previous_spot $spot
            }
        }
    }
    close $report
}

proc center_of_box {box} {
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# Report setup and hold at each corner
proc report_timing_figures {stage out} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout} > $out/setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
            > $out/hold_$corner.rpt
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, hold TNS %.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    report_check_types -min_pulse_width -violators > $out/pulse_width.rpt
}
