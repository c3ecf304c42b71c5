# Top floorplan

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/columns.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/dont_use.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Size the die from the tile
# Four tiles and three channels span the width, and the die is twice as wide as it is high, so the band between
# the tile rows takes what the height leaves. The tile step and the west margin are whole M5 tracks, so every
# tile's pins land on the top's tracks.
set tile [$db findMaster $tile_master]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set tile_pitch [expr {floor(($tile_width + $tile_channel_limit) / $track_pitch_m5) * $track_pitch_m5}]
set tile_channel [expr {$tile_pitch - $tile_width}]
set tile_west_x [expr {ceil($tile_edge_margin / $track_pitch_m5) * $track_pitch_m5}]
set die_width [expr {2 * $tile_west_x + 3 * $tile_pitch + $tile_width}]

# Widen the die where column 3 can't hold its memories
# Column 3 holds three history macros and the weight stack east of them, each group across a pin channel. A
# narrower tile can leave the column too short, and the die then grows to the east.
set sram_width [ord::dbu_to_microns [[$db findMaster $history_master] getWidth]]
set weight_width [ord::dbu_to_microns [[$db findMaster $weight_master] getWidth]]
set column3_west [expr {$tile_west_x + 3 * $tile_pitch - $tile_channel / 2.0}]
set column3_need [expr {$column3_west + 1.5 * $back_gap + 3 * $sram_width + 2 * $pin_channel + $weight_width + $east_gap + $site_width}]
if {$column3_need > $die_width} {
    set widened [expr {ceil(($column3_need - $die_width) / $track_pitch_m5) * $track_pitch_m5}]
    set die_width [expr {$die_width + $widened}]
    puts [format "floorplan: die widened by %.3f um to hold the memories of column 3" $widened]
}
set die_height [expr {$die_width / 2.0}]
set tile_south_y $tile_edge_margin
set tile_north_y [expr {$die_height - $tile_edge_margin - $tile_height}]
set band_bottom [expr {$tile_south_y + $tile_height}]
set band_top $tile_north_y
set band_height [expr {$band_top - $band_bottom}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set sram_height [ord::dbu_to_microns [[$db findMaster $history_master] getHeight]]
if {$band_height < $sram_height + 2 * ($macro_halo + $band_row_margin) + 4.0} {
    error "floorplan: a band of $band_height um can't hold the $sram_height um history macros"
}
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um, band %.3f um" \
    $tile_width $tile_height $tile_channel $die_width $die_height $band_height]

# Make the rows
set core_sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
set core_rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height))}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_sites * $site_width}] [expr {$core_margin + $core_rows * $row_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Place the tiles and memories
source $::env(FLOW_DIR)/top/macros.tcl

# Keep rows in the band only
# Rows under the tiles, beside them and in the channels are removed, so the channels stay plain and every top
# cell sits in the band.
set row_bottom [ord::microns_to_dbu [expr {$band_bottom + $band_row_margin}]]
set row_top [ord::microns_to_dbu [expr {$band_top - $band_row_margin}]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $row_bottom || [$box yMax] > $row_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: [llength [$block getRows]] rows in the band, $removed removed"

# Block the channels
# The channels have no rows left, and the blockages keep any later step from placing cells there.
for {set column 0} {$column < 3} {incr column} {
    set west [expr {$tile_west_x + $column * $tile_pitch + $tile_width}]
    set east [expr {$west + $tile_channel}]
    foreach {bottom top} [list 0 $band_bottom $band_top $die_height] {
        odb::dbBlockage_create $block {*}[lmap value [list $west $bottom $east $top] {ord::microns_to_dbu $value}]
    }
}

# Insert taps
# The end caps are taps too, so the short rows of the pin channels get one at each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $::env(FLOW_DIR)/top/pdn.tcl

# Place the pins by side
source $::env(FLOW_DIR)/top/pins.tcl

# Swap in scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Report the columns
report_columns floorplan $out/columns.rpt

# Check the macros and supplies
check_macros
check_supplies

# Save
write_db $out/floorplan.odb
write_def $out/floorplan.def
