# Top timing view at one corner

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/reports.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set corner [string tolower $flow_corner]

# Read the routed top and its wires
# scan_en is freed as in the layout flow, so that the model keeps the scan enable's checks.
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
read_spef $::env(FLOW_SPEF)

# Write the model
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
puts "views $corner: ${top}_$corner.lib written"

# Report the tree and timing at this corner
# The model keeps the scan enable's checks. The report times it by the grade's relation, as the flow does.
relate_scan_enable
report_clock_figures "views $corner" $out/logs/clock_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/logs/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/logs/hold_$corner.rpt
puts [format "views %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
