# Tile routing

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

# Read the tile with its tree
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
relate_scan_enable
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_DIR)/dont_use.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Route globally
# Without -allow_congestion the router stops with an error on any overflow, and so does this stage.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "route: global routes, %s setup %.1f ps (total %.1f ps), hold %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "route: repaired, %s setup %.1f ps (total %.1f ps), hold %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_clock_tree "route global" core_clk
write_db $out/global.odb

# Stop short of detailed routing on a clear setup miss
if {[worst_slack -max -scene slow] < -$route_setup_allowance} {
    error "route: setup at the slow corner misses by more than $route_setup_allowance ps on global routes"
}

# Route in detail
detailed_route -output_drc $out/drc.rpt -verbose 1
check_router_violations $out/drc.rpt

# Fill the rows
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies

# Check the routing again with the fillers in
detailed_route -check_only -output_drc $out/drc_filled.rpt -verbose 1
check_router_violations $out/drc_filled.rpt
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "route: $wiring_faults wiring faults"
}

# Save
write_db $out/route.odb
write_def $out/route.def
write_verilog -remove_cells $filler_masters $out/$::env(FLOW_TOP).v
puts "route: finished in [expr {[clock seconds] - $start}] s"
