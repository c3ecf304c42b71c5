# Tile clock tree

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

# Read the placed tile
# scan_en is freed after the constraints, so that shift paths get hold repair too. test_mode stays at 0.
read_db $::env(FLOW_DB)
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
relate_scan_enable
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_DIR)/dont_use.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Build the tree
# The skew bound keeps the builder from trading the gated branches' balance for slack.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
write_db $out/tree.odb

# Read the constraints again on the built tree
# The port budgets now count from the register whose arrival lies nearest the mean at every corner.
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
relate_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "cts tree" core_clk
foreach corner {slow fast} {
    puts [format "cts tree: %s setup %.1f ps (total %.1f ps), hold %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check the scan enable's buffer tree and the supplies
check_scan_enable scan_en $scan_enable_fanout_limit
check_supplies
write_db $out/cts.odb
write_def $out/cts.def

# Report timing and the tree
estimate_parasitics -placement
report_clock_tree cts core_clk
foreach corner {slow fast} {
    report_checks -scene $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_$corner.rpt
    report_checks -scene $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_$corner.rpt
    puts [format "cts: %s setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts "cts: finished in [expr {[clock seconds] - $start}] s"
