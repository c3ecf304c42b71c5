# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count > $scan_chains * $scan_chain_limit} {
    error "scan stitch: $flop_count flops exceed $scan_chains chains of $scan_chain_limit"
}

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
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[$load getMTerm] ne [[$next getMaster] findMTerm D] || ![string match SDFH* [[$next getMaster] getName]]} continue
    dict set successor [$inst getName] $next
    dict set has_predecessor [$next getName] 1
}
set units {}
foreach inst $flops {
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
set linked [expr {$flop_count - [tcl::mathop::+ 0 {*}[lmap unit $units {llength [lindex $unit 2]}]]}]
if {$linked != 0} {
    error "scan stitch: $linked flops sit in a loop of direct links"
}

# Cut the core into one stripe per chain
# Each stripe is walked down its left half and up its right half, so that every chain starts and ends at the
# band-facing edge where the scan pins are.
set units [lsort -integer -index 0 $units]
set stripes {}
set stripe {}
set filled 0
foreach unit $units {
    lappend stripe $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= $flop_count * ([llength $stripes] + 1) / $scan_chains && [llength $stripes] < $scan_chains - 1} {
        lappend stripes $stripe
        set stripe {}
    }
}
lappend stripes $stripe
set chains {}
foreach stripe $stripes {
    set xs [lsort -integer [lmap unit $stripe {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    foreach unit $stripe {
        if {[lindex $unit 0] < $middle} { lappend down $unit } else { lappend up $unit }
    }
    set chain {}
    foreach unit [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]] {
        lappend chain {*}[lindex $unit 2]
    }
    if {[llength $chain] > $scan_chain_limit} {
        error "scan stitch: a chain of [llength $chain] flops exceeds $scan_chain_limit"
    }
    lappend chains $chain
}

# Take the scan ports of each stripe
# The floorplan puts scan_in[k] and scan_out[k] above the k-th stripe from the west.
set inputs {}
set outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] list {inputs outputs} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "scan stitch: no port $port"
        }
        lappend $list $bterm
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
foreach chain $chains input $inputs output $outputs {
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

    # Free the scan output from its tie cell
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set cells [lmap iterm [$old getITerms] {$iterm getInst}]
        set loads [llength [lsearch -all [lmap iterm [$old getITerms] {$iterm isInputSignal}] 1]]
        if {$loads == 0} {
            foreach cell $cells { odb::dbInst_destroy $cell }
            odb::dbNet_destroy $old
        }
    }

    set inverted [expr {[llength $chain] % 2}]
    if {$inverted} {
        # Name the inverter by the chain number alone, since a bracket in a made-up name is escaped differently
        # by the parasitics writer and the netlist reader, and the net would go without parasitics.
        set last [lindex $chain end]
        regexp {\[(\d+)\]} [$output getName] -> number
        set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$number"]
        lassign [center $last] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_inverted_$number"]
        [$inverter findITerm Y] connect $net
    }
    $output connect $net

    puts $report "chain [$input getName] [$output getName] [llength $chain] $inverted"
    set position 0
    foreach inst $chain {
        puts $report "  $position [$inst getName] [expr {$position % 2 ? {inverted} : {true}}]"
        incr position
    }
    puts "scan stitch: [$input getName] to [$output getName], [llength $chain] flops[expr {$inverted ? {, end inverter} : {}}]"
}
close $report
global_connect
