# Top placement

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/columns.tcl
set out $::env(FLOW_OUT)

read_db $::env(FLOW_DB)
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/dont_use.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Check the macros and supplies
check_macros
check_supplies

# Place the cells, then the side pins against them
# The side pins were spread blind at the floorplan. They are placed again once the cells have found their columns,
# and the cells follow them in the second pass.
global_placement -skip_io -density $placement_density
source $::env(FLOW_DIR)/top/pins.tcl
global_placement -timing_driven -density $placement_density
write_db $out/global.odb

# Stitch the scan chains
source $::env(FLOW_DIR)/top/scan_stitch.tcl
write_db $out/stitched.odb

# Check the endpoints
# The scan inputs and outputs of unstitched chains are untimed, so endpoints are judged once the chains are whole.
check_constrained_endpoints

# Repair slew, load and fanout, then setup
# Setup is repaired before the tree as well, because the port and cross-band paths run up to 370 um and a chain
# of slew buffers alone leaves them far short.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
write_db $out/repaired.odb

# Legalize
detailed_placement
check_placement -verbose
check_macros
check_supplies
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# Check that every supply shape and cell reaches the grid
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "place: $net does not reach every supply pin"
    }
}

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_tns > $out/tns.rpt
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Report area
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}
puts [format "place: %d cells and taps, %.1f um2" $cells $cell_area]
report_columns place $out/columns.rpt

# Estimate congestion
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
