# Band column report

proc column_of {x edges} {
    for {set column 0} {$column < 4} {incr column} {
        if {$x < [lindex $edges [expr {$column + 1}]]} {
            return $column
        }
    }
    return 3
}

# Report rows, macros and cells of each band column
# Columns split at the middle of the channels between the south tiles. Cells count in the column that holds their
# centre, and utilization is cells and taps over the column's rows.
proc report_columns {stage file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set south {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_tile([0-3])$} [$inst getName] -> octant]} {
            dict set south $octant [$inst getBBox]
        }
    }
    set edges [list [$die xMin]]
    for {set octant 0} {$octant < 3} {incr octant} {
        lappend edges [expr {([[dict get $south $octant] xMax] + [[dict get $south [expr {$octant + 1}]] xMin]) / 2}]
    }
    lappend edges [$die xMax]
    set area_unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]

    foreach column {0 1 2 3} {
        dict set rows $column 0.0
        dict set macros $column 0.0
        dict set cells $column 0.0
        dict set count $column 0
    }
    # Sum the rows, cut at the column edges
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set column 0} {$column < 4} {incr column} {
            set west [expr {max([$box xMin], [lindex $edges $column])}]
            set east [expr {min([$box xMax], [lindex $edges [expr {$column + 1}]])}]
            if {$east > $west} {
                dict set rows $column [expr {[dict get $rows $column] + double($east - $west) * [$box dy] / $area_unit}]
            }
        }
    }

    # Sum the band's macros and cells, fill aside
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match u_tile* [$inst getName]] || ![$inst isPlaced] || [$master isFiller]} continue
        set box [$inst getBBox]
        set column [column_of [$box xCenter] $edges]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $area_unit}]
        if {[$master isBlock]} {
            dict set macros $column [expr {[dict get $macros $column] + $area}]
        } else {
            dict set cells $column [expr {[dict get $cells $column] + $area}]
            dict incr count $column
        }
    }

    # Write the table
    set report [open $file w]
    puts $report "# Band columns of [$block getName] after $stage: areas in um2, utilization of the rows in %"
    puts $report [format "%-7s %9s %9s %9s %9s %9s %7s %7s" column west east rows macros cell_area cells util]
    for {set column 0} {$column < 4} {incr column} {
        set row_area [dict get $rows $column]
        set line [format "%-7d %9.3f %9.3f %9.1f %9.1f %9.1f %7d %7.1f" $column \
            [ord::dbu_to_microns [lindex $edges $column]] [ord::dbu_to_microns [lindex $edges [expr {$column + 1}]]] \
            $row_area [dict get $macros $column] [dict get $cells $column] [dict get $count $column] \
            [expr {$row_area > 0 ? 100.0 * [dict get $cells $column] / $row_area : 0.0}]]
        puts $report $line
        puts "columns: $line"
    }
    close $report
}
