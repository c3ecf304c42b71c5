# Tile placement

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
set out $::env(FLOW_OUT)

read_db $::env(FLOW_DB)
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/dont_use.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Check the macros and supplies
check_macros
check_supplies

# Place globally
global_placement -timing_driven -density $placement_density
write_db $out/global.odb

# Stitch the scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl
write_db $out/stitched.odb

# Check the endpoints
# The scan inputs and outputs of unstitched chains are untimed, so endpoints are judged once the chains are whole.
check_constrained_endpoints

# Buffer the ports
# Every port that switches meets one buffer, which the level above sees as its load or driver. The chains must
# be stitched first, since the scan outputs get their drivers there.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
write_db $out/repaired.odb

# Legalize
detailed_placement
check_placement -verbose
check_macros
check_supplies
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# Write the abstract that the top floorplan places
write_abstract_lef -bloat_occupied_layers $out/$::env(FLOW_TOP).lef

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Report area
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "place: %d instances, cells and taps %.1f um2, utilization %.1f %%" \
    [llength [$block getInsts]] $cell_area [expr {100.0 * $cell_area / $core_area}]]

# Estimate congestion
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
