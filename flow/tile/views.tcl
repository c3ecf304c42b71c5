# Tile timing view at one corner

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set corner [string tolower $flow_corner]

# Read the routed tile and its wires
# scan_en is freed as in the layout flow, so that the model keeps the scan enable's checks. The level above
# holds it by case analysis where its mode does.
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
relate_scan_enable
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# Report the tree and timing at this corner
report_clock_tree "views $corner" core_clk
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/logs/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/logs/hold_$corner.rpt
puts [format "views %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Write the model
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
puts "views $corner: ${top}_$corner.lib written"
