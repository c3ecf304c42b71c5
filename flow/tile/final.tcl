# Tile final timing and figures

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set start [clock seconds]

# Read the routed tile
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
relate_scan_enable
set_propagated_clock [all_clocks]

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
check_placement -verbose
check_supplies
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $filler_masters $out/$top.v

# Extract the wires and time each corner on them
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/$top.spef
}
report_clock_tree final core_clk
foreach corner {slow fast} {
    report_checks -scene $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_$corner.rpt
    report_checks -scene $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_$corner.rpt
    puts [format "final: %s setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Count cells and the routed utilization
# Utilization is cells and taps over the core, without fillers.
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "final: %d cells and taps, %.1f um2, routed utilization %.1f %%" $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
puts "final: finished in [expr {[clock seconds] - $start}] s"
