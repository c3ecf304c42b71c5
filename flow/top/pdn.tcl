# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band rails and straps, mesh over the die
# The M2 copy of each rail gives the vias up to M5 a landing, as in the tile. M9 runs to the die edge over the
# tiles and its straps are the block's supply pins. M8 stops at the core edge, so that it brings no pins of its own.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0 -extend_to_boundary

# Vias of the band and mesh
# Every layer from M6 up is joined only to the next, through straps of its own, because a stack from M6 to M9
# leaves M7 landings wider than M7's 0.64 um limit and V6 cuts closer than 45 nm. V6 arrays get a cut pitch
# of 0.078 um and the V7 and V8 arrays 0.114 um, the kit's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memory grids
# The SRAM supply pins run on M4 across the macro, so M5 straps cross them and meet the band's M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $history_master $weight_master] \
    -halo [lrepeat 4 [expr {$macro_halo / 2.0}]]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Tile grids
# A tile brings its supplies out on M6 straps. M7 and M8 straps over the tile join them to the M9 mesh, one
# layer at a time as in the band. The M7 straps take about a tenth of the M7 tracks over a tile, which leaves
# room for the hit wires. The band's M6 straps that cross the channels stop a halo short of each tile, since
# ending at its edge they break the spacing to the tile's M6 obstruction.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo [lrepeat 4 $tile_grid_halo]
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid tiles -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
