# Tile floorplan

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# Size the core from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set tap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getWidth]]

# Keep the top's die at 2:1
# Four tiles and three 12 um channels span the die, so a tile is wider than high by half the band less 8 um.
# The tap area is estimated with two end caps a row and taps in every other row, and measured below.
set width_over_height [expr {$band_height / 2.0 - 8.0}]
set core_area [expr {$synthesis_growth * $cell_area / $routed_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_height [expr {(-$width_over_height + sqrt($width_over_height ** 2 + 4.0 * $core_area)) / 2.0}]
    set rows [expr {2 * int(ceil($core_height / $row_height / 2.0))}]
    set sites [expr {int(ceil(($core_height + $width_over_height) / $site_width))}]
    set taps_per_row [expr {2 + ceil($sites * $site_width / $tap_distance) / 2.0}]
    set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
    set core_area [expr {($synthesis_growth * $cell_area + $tap_area) / $routed_utilization}]
}

# Keep the outline where the settings fix one
if {[info exists core_sites]} {
    set sites $core_sites
    set rows $core_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + $core_margin + $core_margin_pins}]
puts [format "floorplan: synthesized cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
    $cell_area $core_width $core_height $rows $die_width $die_height]

# Make the rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
set tap_count 0
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
        set tap_area [expr {$tap_area + $tap_width * $row_height}]
    }
}
puts [format "floorplan: %d taps, %.1f um2; routed utilization foreseen %.1f %%" \
    $tap_count $tap_area [expr {100.0 * ($synthesis_growth * $cell_area + $tap_area) / ($core_width * $core_height)}]]

# Build the power grid
source $::env(FLOW_DIR)/tile/pdn.tcl

# Place the pins on the band-facing edge
# A pin table, where the settings name one, keeps every pin where an earlier build put it.
if {[info exists pin_table]} {
    source $::env(FLOW_DIR)/tile/$pin_table
} else {
    # Fix the clock pin at the middle of that edge, so that the top's tree reaches every tile alike
    place_pin -pin_name $clock_pin -layer $pin_layer -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

    # Spread the scan pins along the edge, one pair above each chain's stripe of the core
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set x [expr {$die_width * ($chain + 0.5) / $scan_chains}]
        place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list [expr {$x - 0.48}] $die_height] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list [expr {$x + 0.48}] $die_height] -force_to_die_boundary
    }
    place_pins -hor_layers M4 -ver_layers $pin_layer -exclude left:* -exclude right:* -exclude bottom:* -corner_avoidance 2
}

# Swap in scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Check the macros and supplies
check_macros
check_supplies

# Save
write_db $out/floorplan.odb
write_def $out/floorplan.def
