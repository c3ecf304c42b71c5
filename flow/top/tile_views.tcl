# Tile timing model for the top

source $::env(FLOW_DIR)/libraries.tcl
set out $::env(FLOW_OUT)

read_db $::env(TILE_DB)
source $platform/setRC.tcl

# Read the tile's constraints without their input driver
# A driver left in would add its delay to every input arc of the timing model.
set source [open $::env(TILE_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set copy [open $out/ttp_tile_views.sdc w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $out/ttp_tile_views.sdc

# Write the slow-corner timing model
estimate_parasitics -placement
write_timing_model -library_name ttp_tile_ss -cell_name ttp_tile $out/ttp_tile_ss.lib
puts "tile views: [file tail $out/ttp_tile_ss.lib] from $::env(TILE_DB)"
