# Top pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take every pin from a table where the settings name one
# The table gives each signal pin's shape as an earlier build placed it, so nothing below runs.
if {[info exists pin_table]} {
    proc pin_shape {name layer left bottom right top} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: the pin table names $name, which the netlist does not have"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
        $bpin setPlacementStatus PLACED
    }
    source $::env(FLOW_DIR)/top/$pin_table
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced] > 0} {
        error "pins: [llength $unplaced] pins are not in the pin table: [lrange $unplaced 0 9]"
    }
    puts "pins: [llength [$block getBTerms]] pins from $pin_table"
    return
}
set die [$block getDieArea]
set die_height_dbu [$die yMax]

# Find the band between the tile rows
set tiles {}
set band_bottom_dbu [$die yMin]
set band_top_dbu [$die yMax]
foreach inst [$block getInsts] {
    if {![regexp {^u_tile(\d+)$} [$inst getName] -> octant]} continue
    dict set tiles $octant $inst
    set box [$inst getBBox]
    if {$octant < 4} {
        set band_bottom_dbu [expr {max($band_bottom_dbu, [$box yMax])}]
    } else {
        set band_top_dbu [expr {min($band_top_dbu, [$box yMin])}]
    }
}
set band_bottom [ord::dbu_to_microns $band_bottom_dbu]
set band_top [ord::dbu_to_microns $band_top_dbu]

# Place the clock pins mid-west
set middle [expr {($band_bottom + $band_top) / 2.0}]
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$middle - 0.48}]] -force_to_die_boundary
place_pin -pin_name axi_clk -layer M4 -location [list 0 [expr {$middle + 0.48}]] -force_to_die_boundary

# Place each octant's hit pins in line with its tile's hit inputs
# Each pin takes the M7 track nearest the tile pin it feeds, so the wire runs straight over the tile to the feeder
# register in the band. Octants 0 to 3 enter from the south and 4 to 7 from the north.
set grid [$block findTrackGrid [$tech findLayer $hit_pin_layer]]
set tracks [$grid getGridX]
set track_first [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_first}]
set taken {}
set hit_pins 0
dict for {octant inst} $tiles {
    set y [expr {$octant < 4 ? 0 : $die_height_dbu}]
    for {set bit 0} {$bit < 48} {incr bit} {
        set box [[$inst findITerm "hit_code\[$bit\]"] getBBox]
        set track [expr {round(([$box xCenter] - $track_first) / double($track_pitch))}]
        while {[dict exists $taken $octant $track]} {
            incr track
        }
        dict set taken $octant $track 1
        set x [ord::dbu_to_microns [expr {$track_first + $track * $track_pitch}]]
        place_pin -pin_name "hit_o${octant}_code\[$bit\]" -layer $hit_pin_layer \
            -location [list $x [ord::dbu_to_microns $y]] -force_to_die_boundary
        incr hit_pins
    }
}
puts "pins: $hit_pins hit pins in line with their tiles"

# Put the hit framing pins in the middle channel
# hit_valid, hit_layer and hit_bin reach every column, so they enter between tiles 1 and 2 at the die centre.
set channel_west [ord::dbu_to_microns [[[dict get $tiles 1] getBBox] xMax]]
set channel_east [ord::dbu_to_microns [[[dict get $tiles 2] getBBox] xMin]]
set_io_pin_constraint -pin_names [get_ports {hit_valid hit_layer* hit_bin*}] \
    -region [format "bottom:%.3f-%.3f" $channel_west $channel_east]

# Keep the side pins within the band
set band_region [format "%.3f-%.3f" [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}]]
set_io_pin_constraint -pin_names [get_ports {hodo_* accept_* dec_*}] -region right:$band_region
set_io_pin_constraint -pin_names [get_ports {rd_* s_axi_* core_rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}] \
    -region left:$band_region

# Place the rest
place_pins -hor_layers $side_pin_layers -ver_layers $hit_pin_layer -corner_avoidance 2 -min_distance 0.192
puts [format "pins: side pins between %.3f and %.3f um, framing pins between %.3f and %.3f um" \
    [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}] $channel_west $channel_east]
