# Layer mask ECO: routing of the new and changed nets

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/reports.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
relate_scan_enable
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Find the nets to route again
# Every net with a pin on a new cell, and every released net that the netlist step left with fewer pins. After
# the last repairs, ECO_ROUTE_NETS names the nets of the cells they changed, and only those are routed again.
set released {}
set names [open $::env(ECO_RELEASED)]
foreach name [split [read $names] "\n"] {
    dict set released $name 1
}
close $names
set changed {}
set listed_only [expr {[info exists ::env(ECO_ROUTE_NETS)] && $::env(ECO_ROUTE_NETS) ne ""}]
foreach inst [$block getInsts] {
    if {$listed_only || [dict exists $released [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
set listed [open [expr {$listed_only ? $::env(ECO_ROUTE_NETS) : $::env(ECO_CHANGED_NETS)}]]
foreach name [split [read $listed] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
        dict set changed $name 1
    }
}
close $listed
puts "eco: [dict size $changed] nets to route again"

# Tear up their wires and route them on new global routes
global_route -start_incremental
set torn 0
dict for {name _} $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr torn
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts "eco: $torn nets torn up and routed globally"
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "eco: global routes, %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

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
puts "eco: $violations router DRC violations"
if {$violations > 0} {
    error "eco: detailed routing left $violations violations, listed in $out/drc.rpt"
}

# Fill the rows and check
filler_placement $filler_masters
global_connect
check_placement -verbose
check_macros
check_supplies
detailed_route -check_only -output_drc $out/drc_filled.rpt -verbose 1
set violations [count_violations $out/drc_filled.rpt]
puts "eco: $violations router DRC violations with fillers"
if {$violations > 0} {
    error "eco: $violations violations with fillers, listed in $out/drc_filled.rpt"
}
set faults [check_wiring]
puts "eco: $faults wiring faults"
if {$faults > 0} {
    error "eco: $faults wiring faults"
}

write_db $out/route.odb
write_def $out/route.def
puts "eco: route step finished in [expr {[clock seconds] - $start}] s"
