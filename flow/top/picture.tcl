# Top layout picture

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
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Hide the supply grid
# M8 and M9 would hide everything below them.
foreach kind {Power Ground} {
    gui::set_display_controls "Nets/$kind" visible false
}

# Show the routed top's wires, under the instance names the viewer draws itself
if {[info exists ::env(FLOW_ROUTED)]} {
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    save_image -area $area -width 1600 $::env(FLOW_IMAGE)
    save_image -area $area -width 800 $::env(FLOW_SMALL_IMAGE)
    return
}

# Fill the band's cells
# A cell is about one pixel across the whole die, so its outline alone draws no area. Highlight group 1 fills
# every standard cell in yellow, and taps stay grey.
foreach kind {Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible false
set cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
        gui::highlight_inst [$inst getName] 1
        incr cells
    }
}
puts "picture: $cells band cells filled"

# Find the column edges and the band
# Columns split at the middle of the channels between the south tiles.
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach inst [$block getInsts] {
    if {[regexp {^u_tile([0-7])$} [$inst getName] -> octant]} {
        dict set tiles $octant [$inst getBBox]
    }
}
set column_edges [list 0.0]
for {set octant 0} {$octant < 3} {incr octant} {
    set east [microns [[dict get $tiles $octant] xMax]]
    set west [microns [[dict get $tiles [expr {$octant + 1}]] xMin]]
    lappend column_edges [expr {($east + $west) / 2.0}]
}
lappend column_edges [lindex $area 2]
set band_south [microns [[dict get $tiles 0] yMax]]
set band_north [microns [[dict get $tiles 7] yMin]]

# Find the memories and the widest gap between them
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match u_tile* [$inst getName]]} {
        lappend memories $inst
    }
}
set memory_south [lindex $area 3]
set memory_north 0.0
set spans {}
foreach inst $memories {
    set box [$inst getBBox]
    set memory_south [expr {min($memory_south, [microns [$box yMin]])}]
    set memory_north [expr {max($memory_north, [microns [$box yMax]])}]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
}
set widest {0.0 0.0}
set reach 0.0
foreach span [lsort -real -index 0 $spans] {
    if {[lindex $span 0] - $reach > [lindex $widest 1] - [lindex $widest 0]} {
        set widest [list $reach [lindex $span 0]]
    }
    set reach [expr {max($reach, [lindex $span 1])}]
}

# Draw a label with a black outline, so it reads over the filled cells
proc outlined_label {x y text size step} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 1 -1 1 1 -1} {
        add_label -position [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]] -color black -size $size $text
    }
    add_label -position [list $x $y] -color white -size $size $text
}

# Name tiles, memories, columns and band logic
# Label sizes and offsets are in pixels, so each picture width gets its own, and the README copy takes short
# memory names. The memories carry their generate indices, history [column][macro] and weights a or b, because
# their full names are wider than the macros.
proc label_top {width} {
    global block memories column_edges widest area band_south band_north memory_south memory_north
    gui::clear_labels
    set scale [expr {sqrt($width / 1600.0)}]
    set history [expr {$width < 1200 ? "hist" : "history"}]
    set weights [expr {$width < 1200 ? "wt" : "weights"}]
    set pixel [expr {[lindex $area 2] / $width}]
    foreach inst [$block getInsts] {
        if {[string match u_tile* [$inst getName]]} {
            add_label -position [centre $inst] -color black \
                -size [expr {round(18 * $scale)}] [$inst getName]
        }
    }
    foreach inst $memories {
        set name [$inst getName]
        if {[regexp {g_column\\?\[(\d+)\\?\].*g_macro\\?\[(\d+)\\?\]} $name -> column slot]} {
            set lines [list $history "\[$column\]\[$slot\]"]
        } elseif {[regexp {u_weights_([a-z]+)} $name -> bank]} {
            set lines [list $weights $bank]
        } else {
            set lines [list [[$inst getMaster] getName]]
        }
        set size [expr {round(12 * $scale)}]
        lassign [centre $inst] x y
        set y [expr {$y + 0.6 * $size * $pixel * ([llength $lines] - 1)}]
        foreach line $lines {
            add_label -position [list $x $y] -color black -size $size $line
            set y [expr {$y - 1.2 * $size * $pixel}]
        }
    }
    set north_strip [expr {($memory_north + $band_north) / 2.0}]
    set south_strip [expr {($band_south + $memory_south) / 2.0}]
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {([lindex $column_edges $column] + [lindex $column_edges [expr {$column + 1}]]) / 2.0}]
        outlined_label $x $north_strip "column $column" [expr {round(15 * $scale)}] $pixel
        outlined_label $x $south_strip "band logic" [expr {round(13 * $scale)}] $pixel
    }
    outlined_label [expr {([lindex $widest 0] + [lindex $widest 1]) / 2.0}] \
        [expr {($memory_south + $memory_north) / 2.0}] "band logic" [expr {round(17 * $scale)}] $pixel
}

# Save the full picture and a README copy
# An offscreen window has no size of its own, so every image names its area.
label_top 1600
save_image -area $area -width 1600 $::env(FLOW_IMAGE)
label_top 800
save_image -area $area -width 800 $::env(FLOW_SMALL_IMAGE)
