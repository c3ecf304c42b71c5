# Layer mask ECO: routing of the new and changed nets, third session: the spliced design, filled and checked
#
# Reads the DEF that wiring.py spliced: every held wire as it was, the routed nets and branches added.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# What a DEF does not carry: the core area, from the first session, and the layers' resistance and capacitance,
# which the released database has from the kit's settings and extraction reads. The rest of what the first
# session wrote must match.
source $platform/setRC.tcl
set handle [open $::env(ECO_DESIGN_FACTS)]
set facts [string trim [read $handle]]
close $handle
set core [odb::Rect]
$core init {*}[dict get $facts core]
$block setCoreArea $core
proc design_facts {block} {
    set core [$block getCoreArea]
    set cells 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            incr cells
        }
    }
    list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cells $cells \
        rows [llength [$block getRows]] ports [llength [$block getBTerms]] blockages [llength [$block getBlockages]] \
        regions [llength [$block getRegions]] rules [llength [$block getNonDefaultRules]] \
        layer_rc [layer_rc]
}
proc layer_rc {} {
    set values {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend values [$layer getName] [format %.6g [$layer getResistance]]
        }
    }
    return $values
}
set read_back [design_facts $block]
if {$read_back ne $facts} {
    error "eco: the spliced design differs from the first session's: $read_back against $facts"
}
puts "eco: spliced design read back: $read_back"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

proc count_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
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
puts "eco: fill and checks finished in [expr {[clock seconds] - $start}] s"
