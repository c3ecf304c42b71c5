# Tile and memory placement

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Find the tiles
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile(\d+)$} [$inst getName] -> octant]} {
        dict set tiles $octant $inst
    }
}
if {[dict size $tiles] != 8} {
    error "macros: found [dict size $tiles] tiles, not 8"
}

# Place the tiles
# South tiles 0 to 3 run west to east in R0, north tiles 7 to 4 run west to east in MX, so every tile's pins face
# the band and octants 7 and 0, 3 and 4 sit side by side at the ends of the ring.
dict for {octant inst} [lsort -stride 2 -integer -index 0 $tiles] {
    if {$octant < 4} {
        set column $octant
        set y $tile_south_y
        set orientation R0
    } else {
        set column [expr {7 - $octant}]
        set y $tile_north_y
        set orientation MX
    }
    set x [expr {$tile_west_x + $column * $tile_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Find the memories
set history {}
set weights {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $history_master && [regexp {g_column\\?\[(\d)\\?\].*g_macro\\?\[(\d)\\?\]} [$inst getName] -> column slot]} {
        dict set history $column $slot $inst
    } elseif {$master eq $weight_master} {
        lappend weights $inst
    }
}
set weights [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $weights]
if {[dict size $history] != 4 || [llength $weights] != 2} {
    error "macros: found [dict size $history] history columns and [llength $weights] weight macros"
}

# Lay out the history macros of each column
# Macros 0 and 1 face each other across a pin channel, and macro 2 stands back to back with macro 1 and faces the
# column's open rows. Columns 0 and 2 carry the group at their east edge and columns 1 and 3 at their west edge, so
# the groups of 0 and 1 and of 2 and 3 meet back to back at the channel lines and the open rows of columns 1 and 2
# join at the die centre.
set sram [$db findMaster $history_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set sram_y [snap [expr {$band_middle - $sram_height / 2.0}] $track_pitch_m5]
set column_edges {}
for {set column 0} {$column < 4} {incr column} {
    set west [expr {$column == 0 ? 0.0 : $tile_west_x + $column * $tile_pitch - $tile_channel / 2.0}]
    set east [expr {$column == 3 ? $die_width : $tile_west_x + ($column + 1) * $tile_pitch - $tile_channel / 2.0}]
    lappend column_edges [list $west $east]
    if {$column % 2 == 0} {
        set first [expr {$east - $back_gap / 2.0 - $sram_width}]
        set second [expr {$first - $pin_channel - $sram_width}]
        set third [expr {$second - $back_gap - $sram_width}]
        set orientations {R0 MY R0}
    } else {
        set first [expr {$west + $back_gap / 2.0}]
        set second [expr {$first + $sram_width + $pin_channel}]
        set third [expr {$second + $sram_width + $back_gap}]
        set orientations {MY R0 MY}
    }
    foreach slot {0 1 2} x [list $first $second $third] orientation $orientations {
        place_macro -macro_name [[dict get $history $column $slot] getName] \
            -location [list [snap $x $site_width] $sram_y] -orientation $orientation -exact
    }
}

# Stack the weight macros at the east end
# They face history macro 2 of column 3 across a second pin channel, next to the east pins. The two stand a
# back gap apart, because abutted, a wire into the lowest pin of the upper macro passes too close to the lower
# macro's M4 obstruction.
set weight_height [microns [[$db findMaster $weight_master] getHeight]]
set weight_x [snap [expr {$third + $sram_width + $pin_channel}] $site_width]
if {$weight_x + $sram_width > $die_width - $east_gap} {
    error "macros: the weight stack ends [format %.3f [expr {$weight_x + $sram_width}]] um, past the east margin"
}
set weight_step [expr {$weight_height + [snap $back_gap $track_pitch_m5]}]
set weight_y [snap [expr {$band_middle - $weight_step / 2.0 - $weight_height / 2.0}] $track_pitch_m5]
foreach inst $weights offset {0 1} {
    place_macro -macro_name [$inst getName] \
        -location [list $weight_x [expr {$weight_y + $offset * $weight_step}]] -orientation R0 -exact
}

# Fix and list every macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-55s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
