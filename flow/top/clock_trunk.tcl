# Clock trunk and H-tree of core_clk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    ord::dbu_to_microns $value
}

# Find the band, the columns and the tiles
set tiles {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tile(\d)$} [$inst getName] -> octant]} {
        dict set tiles $octant $inst
    }
}
if {[dict size $tiles] != 8} {
    error "clock trunk: found [dict size $tiles] tiles, not 8"
}
set die [$block getDieArea]
set band_bottom [microns [[[dict get $tiles 0] getBBox] yMax]]
set band_top [microns [[[dict get $tiles 7] getBBox] yMin]]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set die_middle [expr {[microns [$die xMax]] / 2.0}]
set column_edges [list [microns [$die xMin]]]
for {set column 0} {$column < 3} {incr column} {
    set west [[[dict get $tiles $column] getBBox] xMax]
    set east [[[dict get $tiles [expr {$column + 1}]] getBBox] xMin]
    lappend column_edges [microns [expr {($west + $east) / 2}]]
}
lappend column_edges [microns [$die xMax]]

proc column_at {x} {
    for {set column 0} {$column < 3} {incr column} {
        if {$x < [lindex $::column_edges [expr {$column + 1}]]} {
            return $column
        }
    }
    return 3
}

proc center_of {object} {
    set box [$object getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

# Collect the rows and the macro keep-outs
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# Free stretches of a row, as {west east} pairs
proc row_gaps {row} {
    lassign $row west bottom east top
    set gaps [list [list $west $east]]
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $bottom || $y0 >= $top} continue
        set cut {}
        foreach gap $gaps {
            lassign $gap a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend cut $gap
                continue
            }
            if {$x0 > $a} { lappend cut [list $a $x0] }
            if {$x1 < $b} { lappend cut [list $x1 $b] }
        }
        set gaps $cut
    }
    return $gaps
}

# Find the free spot nearest a point
# Along y the point keeps its x, so the two branches below an H-tree node stay equal. Along x it takes the
# nearest row, which keeps a column tap level with the band middle and equally far from both tile pins.
set spot_margin 2.0
proc free_spot {x y axis} {
    set best {}
    set best_distance 1e9
    foreach row $::rows {
        lassign $row west bottom east top
        set middle [expr {($bottom + $top) / 2.0}]
        foreach gap [row_gaps $row] {
            lassign $gap a b
            set a [expr {$a + $::spot_margin}]
            set b [expr {$b - $::spot_margin}]
            if {$b <= $a} continue
            if {$axis eq "y"} {
                if {$x < $a || $x > $b} continue
                set distance [expr {abs($middle - $y)}]
                set spot [list $x $middle]
            } else {
                set spot_x [expr {min(max($x, $a), $b)}]
                set distance [expr {abs($spot_x - $x) + abs($middle - $y)}]
                set spot [list $spot_x $middle]
            }
            if {$distance < $best_distance - 1e-6} {
                set best $spot
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "clock trunk: no free row near [format {%.1f %.1f} $x $y] along $axis"
    }
    return $best
}

# Place a clock buffer on a net and return the net it drives
proc clock_buffer {name master spot input} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "clock trunk: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lassign $spot x y
    set site [expr {round($::site_width * $::dbu)}]
    set row [expr {round($::row_height * $::dbu)}]
    set left [expr {round(($x * $::dbu - [$cell getWidth] / 2.0) / $site) * $site}]
    set bottom [expr {int(floor($y * $::dbu / $row)) * $row}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::clock_trunk_cells $inst
    return $output
}

# Run a clock wire with repeaters from one spot to another
# Repeaters stand at even steps of the straight line, each moved to the nearest free row along y.
proc clock_wire {name net from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $::clock_repeater_distance)) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / ($count + 1)}]
        set spot [free_spot [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] y]
        set net [clock_buffer "${name}_$step" $::clock_trunk_buffer $spot $net]
    }
    return $net
}

# Take the memory clock pins off the clock
# The tree builder would give the memories a macro tree of their own. They are hung on the register tree after it.
set memory_clocks {}
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && ![string match u_tile* [[$iterm getInst] getName]]} {
        lappend memory_clocks $iterm
    }
}
foreach iterm $memory_clocks {
    $iterm disconnect
}
puts "clock trunk: [llength $memory_clocks] memory clock pins taken off core_clk"

# Sort the clock loads by column
set tile_pins {}
set gates {}
dict for {column value} {0 {} 1 {} 2 {} 3 {}} {
    dict set flops $column {}
}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_tile(\d)$} [$inst getName] -> octant]} {
        dict set tile_pins $octant $iterm
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } else {
        dict lappend flops [column_at [lindex [center_of $inst] 0]] $iterm
    }
}

# Copy each clock gate into every column that holds its registers
# A gate whose registers spread over several columns would pull one column's tree across the die. Each copy
# shares the enables of the gate and drives the registers of its own column, and stands at their centre.
set column_gates {0 {} 1 {} 2 {} 3 {}}
set gated_nets {}
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend groups [column_at [lindex [center_of [$iterm getInst]] 0]] $iterm
    }
    set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
        -decreasing $groups] 0]
    dict for {column sinks} $groups {
        if {$column == $largest} {
            set copy $gate
            set net $output
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column$column"]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_column$column"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $sinks {
                $sink disconnect
                $sink connect $net
            }
            incr copies
        }
        set xs [lmap sink $sinks {lindex [center_of [$sink getInst]] 0}]
        set ys [lmap sink $sinks {lindex [center_of [$sink getInst]] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        dict lappend column_gates $column $copy
        lappend gated_nets $net
    }
}
puts "clock trunk: [llength $gates] clock gates, $copies copies made for other columns"

# Place the root at the clock pin and run the trunk to the die centre
set port_spot [center_of [$block findBTerm core_clk]]
set root_spot [free_spot [expr {[lindex $port_spot 0] + $spot_margin}] [lindex $port_spot 1] x]
set clock_trunk_cells {}
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}
set net [clock_buffer clock_root $clock_trunk_buffer $root_spot $port_net]
set center_spot [free_spot $die_middle $band_middle y]
set net [clock_wire clock_trunk $net $root_spot $center_spot]
set center_net [clock_buffer clock_center $clock_trunk_buffer $center_spot $net]

# Find the column taps
# Each tap stands level with the band middle, as near the column's tile pins as the macros allow.
set tap_spots {}
for {set column 0} {$column < 4} {incr column} {
    set pin_x [lindex [center_of [dict get $tile_pins $column]] 0]
    dict set tap_spots $column [free_spot $pin_x $band_middle x]
}

# Build the H-tree from the centre to the taps
# Each half node stands midway between its two taps, so both branches below it have the same length.
set tap_nets {}
foreach {side pair} {west {0 1} east {2 3}} {
    lassign $pair first second
    set node_x [expr {([lindex [dict get $tap_spots $first] 0] + [lindex [dict get $tap_spots $second] 0]) / 2.0}]
    set node_spot [free_spot $node_x $band_middle y]
    set net [clock_wire clock_h_$side $center_net $center_spot $node_spot]
    set node_net [clock_buffer clock_node_$side $clock_trunk_buffer $node_spot $net]
    foreach column $pair {
        set spot [dict get $tap_spots $column]
        set net [clock_wire clock_h_column$column $node_net $node_spot $spot]
        dict set tap_nets $column [clock_buffer clock_tap_$column $clock_trunk_buffer $spot $net]
    }
}

# Branch each tap to its tile pins, its register root and its gate root
# Tiles c (south) and 7 - c (north) face column c. Each gets its own buffer beside the tap, so the two tile
# wires and the column trees load the tap alike. The gates of a column hang on a root of their own, so the
# registers behind them can be balanced against the ungated registers by a delay on the register root.
set column_nets {}
set gate_nets {}
set tile_nets {}
for {set column 0} {$column < 4} {incr column} {
    set spot [dict get $tap_spots $column]
    set tap_net [dict get $tap_nets $column]
    foreach octant [list $column [expr {7 - $column}]] {
        set net [clock_buffer clock_tile_$octant $clock_tile_buffer $spot $tap_net]
        [dict get $tile_pins $octant] connect $net
        dict set tile_nets $octant $net
    }
    set net [clock_buffer clock_column_$column $clock_trunk_buffer $spot $tap_net]
    foreach iterm [dict get $flops $column] {
        $iterm connect $net
    }
    dict set column_nets $column $net
    set net [clock_buffer clock_gates_$column $clock_trunk_buffer $spot $tap_net]
    foreach gate [dict get $column_gates $column] {
        [$gate findITerm CLK] connect $net
    }
    dict set gate_nets $column $net
    puts [format "clock trunk: column %d tap at %.1f %.1f, %d registers and %d gates" $column {*}$spot \
        [llength [dict get $flops $column]] [llength [dict get $column_gates $column]]]
}
puts "clock trunk: [llength $clock_trunk_cells] trunk, H-tree, tap and branch buffers"
