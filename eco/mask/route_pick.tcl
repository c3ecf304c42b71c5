# Layer mask ECO, held routing: first session, which nets to route

set out $::env(FLOW_OUT)
set start [clock seconds]

read_db $::env(FLOW_DB)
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

# Hand the design to the routing sessions
# The router also moves wires of nets that it was not asked to route, clock trunks among them, whatever their
# wire type or guards say. So the nets are routed in a session of their own from this DEF, with every other wire
# held as a fixed shape, and only their wiring comes back (route_held.tcl, wiring.py, route_fill.tcl).
set report [open $out/route_nets.txt w]
puts $report [join [lsort [dict keys $changed]] \n]
close $report
write_def $out/held.def
# What a DEF does not carry, or what the third session checks it got back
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
set report [open $out/design_facts.txt w]
puts $report [design_facts $block]
close $report
puts "eco: design written for routing in [expr {[clock seconds] - $start}] s"
