# Band column picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set column [expr {[info exists ::env(FLOW_COLUMN)] ? $::env(FLOW_COLUMN) : 3}]
if {$column ni {0 1 2 3}} {
    error "picture: no band column $column"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Find the column
# Columns split at the middle of the channels between the south tiles, and the band lies between the tile rows.
foreach inst [$block getInsts] {
    if {[regexp {^u_tile([0-7])$} [$inst getName] -> octant]} {
        dict set tiles $octant $inst
    }
}
set die [$block getDieArea]
set edges [list [$die xMin]]
for {set octant 0} {$octant < 3} {incr octant} {
    set east [[[dict get $tiles $octant] getBBox] xMax]
    set west [[[dict get $tiles [expr {$octant + 1}]] getBBox] xMin]
    lappend edges [expr {($east + $west) / 2}]
}
lappend edges [$die xMax]
set west [lindex $edges $column]
set east [lindex $edges [expr {$column + 1}]]
set south [[[dict get $tiles $column] getBBox] yMax]
set north [[[dict get $tiles [expr {7 - $column}]] getBBox] yMin]
proc in_column {inst} {
    global west east south north
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {$x >= $west && $x < $east && $y > $south && $y < $north}]
}

# Hide the supply grid, wires and fill
foreach kind {Power Ground Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Fill the column's cells by kind
# Registers take the colour of the module in their name. The synthesized logic and the repair buffers have flat
# names, so they share one colour. A clock tree cell drives a clock net, which only a database after the tree has.
set groups {
    u_classifier 4 "classifier registers"
    u_history 3 "history registers"
    u_feeder 2 "feeder registers"
    u_config 7 "configuration registers"
    register 6 "other registers"
    clock 5 "clock tree and gates"
    logic 1 "logic and buffers"
}
foreach {kind group text} $groups {
    dict set group_of $kind $group
    dict set counts $kind 0
}
set memories {}
foreach inst [$block getInsts] {
    if {![in_column $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories $inst
        continue
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
    set name [$inst getName]
    set kind logic
    if {[regexp {DFF|SDF} [$master getName]]} {
        set kind register
        regexp {^(u_[a-z]+)} $name -> kind
        if {![dict exists $counts $kind]} {
            set kind register
        }
    } elseif {[string match ICG* [$master getName]]} {
        set kind clock
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set kind clock
            }
        }
    }
    gui::highlight_inst $name [dict get $group_of $kind]
    dict incr counts $kind
}
puts "picture: column $column, [llength $memories] memories, [join [dict values $counts] /] cells by kind"

# Name the memories, with their masters, orientations and pin sides
foreach inst $memories {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            lappend pins [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
    }
    set pin_x [tcl::mathfunc::max {*}$pins]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
    set lines {}
    set line ""
    foreach part [split [string map {\\ {}} [$inst getName]] .] {
        if {$line ne "" && [string length "$line.$part"] > 23} {
            lappend lines "$line."
            set line ""
        }
        append line [expr {$line eq "" ? $part : ".$part"}]
    }
    lappend lines $line
    lappend lines "[[$inst getMaster] getName] [$inst getOrient]" "pins $side"
    set y [expr {$y + 0.75 * ([llength $lines] - 1)}]
    foreach line $lines {
        add_label -position [list $x $y] -color black -size 12 $line
        set y [expr {$y - 1.5}]
    }
}

# Name the tiles at the column's edges
set margin 4.0
foreach octant [list $column [expr {7 - $column}]] {
    set box [[dict get $tiles $octant] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$octant < 4 ? [microns $south] - $margin / 2 : [microns $north] + $margin / 2}]
    add_label -position [list $x $y] -color black -size 16 "u_tile$octant (pins face the band)"
}

# Write the legend east of the column
set legend_width 34.0
set x [expr {[microns $east] + 2.0}]
set y [expr {[microns $north] - 3.0}]
add_label -position [list $x $y] -anchor "left center" -color white -size 16 "column $column"
set y [expr {$y - 3.0}]
add_label -position [list $x $y] -anchor "left center" -color white -size 13 \
    [format "x %.3f to %.3f um" [microns $west] [microns $east]]
set y [expr {$y - 3.0}]
add_label -position [list $x $y] -anchor "left center" -color white -size 13 "from [file tail $::env(FLOW_DEF)]"
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
foreach {kind group text} $groups {
    if {[dict get $counts $kind] == 0} continue
    set y [expr {$y - 3.0}]
    add_label -position [list $x $y] -anchor "left center" -color [lindex $colours $group] -size 16 "\u25a0"
    add_label -position [list [expr {$x + 2.0}] $y] -anchor "left center" -color white -size 13 \
        "$text ([dict get $counts $kind])"
}
set y [expr {$y - 3.0}]
add_label -position [list $x $y] -anchor "left center" -color white -size 13 "unfilled: taps"

# Save the picture
set area [list [microns $west] [expr {[microns $south] - $margin}] [expr {[microns $east] + $legend_width}] \
    [expr {[microns $north] + $margin}]]
save_image -area $area -width 1600 $::env(FLOW_IMAGE)
