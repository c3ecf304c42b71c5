# Top scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc port_term {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return $bterm
}

# Find the port that drives a net, through buffers
proc driving_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] != 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Free a scan output from its tie cell
proc free_output {bterm} {
    set old [$bterm getNet]
    $bterm disconnect
    if {$old eq "NULL" || [llength [$old getBTerms]] != 0} return
    set loads [lsearch -all [lmap iterm [$old getITerms] {$iterm isInputSignal}] 1]
    if {[llength $loads] == 0} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
}

# Pass the tile chains through
# The netlist already brings scan_in[6t+c] to tile t's scan_in[c], through buffers where placement added them.
# Each tile's scan_out[c] now drives scan_out[6t+c] straight, so a tile chain has no top flop in it.
set passes [open $::env(FLOW_OUT)/tile_chains.txt w]
puts $passes "# Tile scan chains of [$block getName], written by the stitching step of the layout flow"
puts $passes "# SCAN_IN TILE SCAN_OUT"
for {set octant 0} {$octant < 8} {incr octant} {
    set tile [$block findInst "u_tile$octant"]
    for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
        set index [expr {$tile_scan_chains * $octant + $chain}]
        set tile_input [$tile findITerm "scan_in\[$chain\]"]
        if {[driving_port [$tile_input getNet]] ne "scan_in\[$index\]"} {
            error "scan stitch: scan_in\[$index\] does not reach u_tile$octant/scan_in\[$chain\]"
        }
        set tile_output [$tile findITerm "scan_out\[$chain\]"]
        set net [$tile_output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "tile_scan_out_$index"]
            $tile_output connect $net
        }
        set output [port_term "scan_out\[$index\]"]
        free_output $output
        $output connect $net
        puts $passes "scan_in\[$index\] u_tile$octant scan_out\[$index\]"
    }
}
close $passes
puts "scan stitch: [expr {8 * $tile_scan_chains}] tile chains passed through"

# Find the top's scan flops and their clocks
# Each flop's clock is traced back through clock gates and buffers to its clock port, so that no chain mixes the
# two clocks and none needs a lockup latch.
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set clock ""
    for {set depth 0} {$depth < 8 && $clock eq ""} {incr depth} {
        if {[llength [$net getBTerms]] != 0} {
            set clock [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    if {$clock eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
    lappend flops $inst
}
set flop_count [llength $flops]

# Keep flop-to-flop links together
# Where a flop's output feeds only the D pin of the next flop (a synchronizer or a plain delay), the two stay
# neighbours in their chain and in that order, so no chain ends on a first stage or taps one in the middle.
set successor {}
set has_predecessor {}
foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[$load getMTerm] ne [[$next getMaster] findMTerm D] || ![string match SDFH* [[$next getMaster] getName]]} continue
    dict set successor [$inst getName] $next
    dict set has_predecessor [$next getName] 1
}

# Share the chains out by clock
# Each clock gets chains in proportion to its flops, at least one.
set shares {}
dict for {clock members} $domains {
    dict set shares $clock [expr {max(1, int(round($scan_chains * [llength $members] / double($flop_count))))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {clock members} $domains {llength $members}]] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $scan_chains - [tcl::mathop::+ {*}[dict values $shares]]}]

# Cut each clock's flops into stripes along the band
# The units are cut by height into one stripe per chain. A chain runs east along the lower half of its stripe and
# back west along the upper half, so it starts and ends at the west edge, where the scan pins are.
set chains {}
dict for {clock members} $domains {
    set units {}
    foreach inst $members {
        if {[dict exists $has_predecessor [$inst getName]]} continue
        set unit [list $inst]
        set name [$inst getName]
        while {[dict exists $successor $name]} {
            set next [dict get $successor $name]
            lappend unit $next
            set name [$next getName]
        }
        lassign [center $inst] x y
        lappend units [list $x $y $unit]
    }
    set linked [expr {[llength $members] - [tcl::mathop::+ 0 {*}[lmap unit $units {llength [lindex $unit 2]}]]}]
    if {$linked != 0} {
        error "scan stitch: $linked flops of $clock sit in a loop of direct links or cross clocks"
    }
    set count [dict get $shares $clock]
    set units [lsort -integer -index 1 $units]
    set stripes {}
    set stripe {}
    set filled 0
    foreach unit $units {
        lappend stripe $unit
        incr filled [llength [lindex $unit 2]]
        if {$filled >= [llength $members] * ([llength $stripes] + 1) / $count && [llength $stripes] < $count - 1} {
            lappend stripes $stripe
            set stripe {}
        }
    }
    lappend stripes $stripe
    foreach stripe $stripes {
        set ys [lsort -integer [lmap unit $stripe {lindex $unit 1}]]
        set middle [lindex $ys [expr {[llength $ys] / 2}]]
        set east {}
        set west {}
        foreach unit $stripe {
            if {[lindex $unit 1] < $middle} { lappend east $unit } else { lappend west $unit }
        }
        set chain {}
        foreach unit [concat [lsort -integer -index 0 $east] [lsort -integer -decreasing -index 0 $west]] {
            lappend chain {*}[lindex $unit 2]
        }
        if {[llength $chain] > $scan_chain_limit} {
            error "scan stitch: a chain of [llength $chain] flops on $clock exceeds $scan_chain_limit"
        }
        lappend chains [list $clock $chain]
    }
}

# Stitch each chain
# SDFH has only QN and loads the inverse of SI, so the register of the k-th flop holds the scan input bit itself
# where k is even and its inverse where k is odd. A chain of odd length gets an inverter ahead of its scan output,
# so that every scan output repeats its scan input.
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $report "# Scan chains of [$block getName], written by the stitching step of the layout flow"
puts $report "# chain SCAN_IN SCAN_OUT LENGTH INVERTER, then one line a flop: POSITION INSTANCE REGISTER_POLARITY"
set index $scan_first_chain
foreach entry $chains {
    lassign $entry clock chain
    set input [port_term "scan_in\[$index\]"]
    set output [port_term "scan_out\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }
    free_output $output
    set inverted [expr {[llength $chain] % 2}]
    if {$inverted} {
        set last [lindex $chain end]
        set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_[$output getName]"]
        $inverter setLocation {*}[center $last]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_inverted_[$output getName]"]
        [$inverter findITerm Y] connect $net
    }
    $output connect $net

    puts $report "chain [$input getName] [$output getName] [llength $chain] $inverted"
    set position 0
    foreach inst $chain {
        puts $report "  $position [$inst getName] [expr {$position % 2 ? {inverted} : {true}}]"
        incr position
    }
    puts "scan stitch: [$input getName] to [$output getName] on $clock, [llength $chain] flops[expr {$inverted ? {, end inverter} : {}}]"
    incr index
}
close $report
if {$index != $scan_first_chain + $scan_chains} {
    error "scan stitch: [expr {$index - $scan_first_chain}] top chains made, $scan_chains expected"
}
global_connect
