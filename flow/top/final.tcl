# Top final timing and figures

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/columns.tcl
source $::env(FLOW_DIR)/top/reports.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set start [clock seconds]

# Read the routed top
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
# Time the scan enable by the grade's relation, as at the tree
relate_scan_enable

# Save before extraction
# Extraction drops the router's patches from the database, so the layout is written first.
check_placement -verbose
check_macros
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
report_timing_figures final $out
report_clock_figures "routing, extracted" $out/clock.rpt
report_trunk_stages "routing, extracted" $out/trunk.rpt

# Count cells
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "final: %d cells and taps, %.1f um2" $cells $cell_area]
report_columns final $out/columns.rpt
puts "final: finished in [expr {[clock seconds] - $start}] s"
