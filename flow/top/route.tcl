# Top routing

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/reports.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

# Read the top with its tree
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
# Time the scan enable by the grade's relation, as at the tree
relate_scan_enable
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_DIR)/dont_use.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Route globally
# Without -allow_congestion the router stops with an error on any overflow, and so does this stage.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_figures "route: global routes" $out

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_figures "route: repaired" $out
report_clock_figures "global routing" $out/clock_global.rpt
write_db $out/global.odb

# Stop short of detailed routing on a clear setup miss
if {[worst_slack -max -scene slow] < -$route_setup_allowance} {
    error "route: setup at the slow corner misses by more than $route_setup_allowance ps on global routes"
}

# Route in detail
proc count_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}
detailed_route -output_drc $out/drc.rpt -verbose 1
set violations [count_violations $out/drc.rpt]
puts "route: $violations router DRC violations"
if {$violations > 0} {
    error "route: detailed routing left $violations violations, listed in $out/drc.rpt"
}

# Route again the nets with a faulty wire
# The router can leave a loop in a net without counting a violation. Those nets are torn up and routed again on
# their global routes, once.
with_output_to_variable wiring {set faults [check_wiring -verbose]}
set torn {}
foreach {line name} [regexp -all -inline -line {^[A-Za-z ]+ (\S+) [MV]\d+ \(} $wiring] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name of the wiring check"
    }
    if {[lsearch -exact $torn $name] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend torn $name
    }
}
if {$faults > 0} {
    puts "route: $faults wiring faults, [llength $torn] nets routed again: [lrange $torn 0 9]"
    if {[llength $torn] == 0} {
        error "route: $faults wiring faults on no net that the check names"
    }
    detailed_route -output_drc $out/drc_again.rpt -verbose 1
    set violations [count_violations $out/drc_again.rpt]
    puts "route: $violations router DRC violations after routing again"
    if {$violations > 0} {
        error "route: routing again left $violations violations, listed in $out/drc_again.rpt"
    }
}

# Fill the rows and check again
filler_placement $filler_masters
global_connect
check_placement -verbose
check_macros
check_supplies
detailed_route -check_only -output_drc $out/drc_filled.rpt -verbose 1
set violations [count_violations $out/drc_filled.rpt]
puts "route: $violations router DRC violations with fillers"
if {$violations > 0} {
    error "route: $violations violations with fillers, listed in $out/drc_filled.rpt"
}
set faults [check_wiring]
puts "route: $faults wiring faults"
if {$faults > 0} {
    error "route: $faults wiring faults"
}

# Save
write_db $out/route.odb
write_def $out/route.def
write_verilog -remove_cells $filler_masters $out/$::env(FLOW_TOP).v
puts "route: finished in [expr {[clock seconds] - $start}] s"
