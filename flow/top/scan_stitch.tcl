# Top scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set tile_chain_count [expr {8 * $tile_scan_chains}]

proc center {object} {
    set box [$object getBBox]
    list [$box xCenter] [$box yCenter]
}

proc port_term {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return $bterm
}

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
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

# Keep flop-to-flop links together
# Where a flop's output feeds only the D pin of the next flop (a synchronizer or a plain delay), directly or
# through inverters and buffers, the two stay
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

    # Step over inverters and buffers, since SDFH has only QN and repair may buffer the link
    set steps 0
    while {$steps < 4 && ([string match {INV*} [[$next getMaster] getName]] || [string match {BUF*} [[$next getMaster] getName]])} {
        incr steps
        set through NULL
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                set through [$iterm getNet]
            }
        }
        if {$through eq "NULL" || [llength [$through getBTerms]] != 0} break
        set loads {}
        foreach iterm [$through getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set next [$load getInst]
    }
    if {[$load getMTerm] ne [[$next getMaster] findMTerm D] || ![string match SDFH* [[$next getMaster] getName]]} continue
    dict set successor [$inst getName] $next
    dict set has_predecessor [$next getName] 1
}

# Group each clock's flops into units
set units {}
dict for {clock members} $domains {
    set list {}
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
        lappend list [list $x $y $unit]
    }
    set linked [expr {[llength $members] - [tcl::mathop::+ 0 {*}[lmap unit $list {llength [lindex $unit 2]}]]}]
    if {$linked != 0} {
        error "scan stitch: $linked flops of $clock sit in a loop of direct links or cross clocks"
    }
    dict set units $clock $list
}

# Bin the single core flops by place
# Joined chains take single flops only, so that each of their top sections has a known length and no
# synchronizer is split from its next stage.
set bin_size [expr {10 * [$block getDbUnitsPerMicron]}]
set free {}
foreach unit [dict get $units core_clk] {
    lassign $unit x y members
    if {[llength $members] != 1} continue
    set inst [lindex $members 0]
    dict lappend free "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [list $x $y $inst]
}
set taken {}

# Take the free flop nearest a point
proc take_nearest {x y} {
    upvar #0 free free taken taken bin_size bin_size
    set column [expr {$x / $bin_size}]
    set row [expr {$y / $bin_size}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring < 64} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $free "$i,$j"]} continue
                foreach entry [dict get $free "$i,$j"] {
                    lassign $entry fx fy inst
                    if {[dict exists $taken [$inst getName]]} continue
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $inst
                        set best_distance $distance
                    }
                }
            }
        }
        # Stop once no unsearched bin can hold a nearer flop
        if {$best ne "" && $best_distance <= $ring * $bin_size} break
    }
    if {$best eq ""} {
        error "scan stitch: no free core flop left near $x $y"
    }
    dict set taken [$best getName] 1
    return $best
}

# Pick top flops along the way back from each tile chain
# Each tile scan input keeps the port that drives it in the RTL, through buffers only, so the tiles' inputs match
# the RTL in functional mode. A joined chain passes the tile chain first and returns west through top flops spaced
# along the line from the tile's scan output to its port, so that no hop crosses more than a column.
if {$scan_return_flops % 2} {
    error "scan stitch: scan_return_flops must be even, so that a joined chain needs no end inverter"
}
set joined {}
for {set octant 0} {$octant < 8} {incr octant} {
    set tile [$block findInst "u_tile$octant"]
    for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
        set index [expr {$tile_scan_chains * $octant + $chain}]
        set tile_input [$tile findITerm "scan_in\[$chain\]"]
        if {[driving_port [$tile_input getNet]] ne "scan_in\[$index\]"} {
            error "scan stitch: scan_in\[$index\] does not reach u_tile$octant/scan_in\[$chain\]"
        }
        lassign [center [$tile findITerm "scan_out\[$chain\]"]] x0 y0
        lassign [center [port_term "scan_out\[$index\]"]] x1 y1
        set return {}
        for {set step 1} {$step <= $scan_return_flops} {incr step} {
            set share [expr {double($step) / ($scan_return_flops + 1)}]
            lappend return [take_nearest [expr {int($x0 + ($x1 - $x0) * $share)}] [expr {int($y0 + ($y1 - $y0) * $share)}]]
        }
        lappend joined [list $index $tile $chain $return]
    }
}

# Share the other chains out by clock
# Each clock gets chains in proportion to its flops left over, at least one.
set top_chain_count [expr {$scan_chains - $tile_chain_count}]
set left {}
set sizes {}
set shares {}
dict for {clock list} $units {
    set kept {}
    foreach unit $list {
        set members [lindex $unit 2]
        if {[llength $members] == 1 && [dict exists $taken [[lindex $members 0] getName]]} continue
        lappend kept $unit
    }
    dict set left $clock $kept
    dict set sizes $clock [tcl::mathop::+ 0 {*}[lmap unit $kept {llength [lindex $unit 2]}]]
}
set left_count [tcl::mathop::+ {*}[dict values $sizes]]
dict for {clock size} $sizes {
    dict set shares $clock [expr {max(1, int(round($top_chain_count * $size / double($left_count))))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $top_chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]

# Cut each clock's other flops into stripes along the band
# The units are cut by height into one stripe per chain. A chain runs east along the lower half of its stripe and
# back west along the upper half, so it starts and ends at the west edge, where the scan pins are.
set chains {}
dict for {clock list} $left {
    set count [dict get $shares $clock]
    set size [dict get $sizes $clock]
    set list [lsort -integer -index 1 $list]
    set stripes {}
    set stripe {}
    set filled 0
    foreach unit $list {
        lappend stripe $unit
        incr filled [llength [lindex $unit 2]]
        if {$filled >= $size * ([llength $stripes] + 1) / $count && [llength $stripes] < $count - 1} {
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
        lappend chains [list $clock $chain]
    }
}

# Hook a row of flops onto a net
# Returns the net after the last flop.
proc hook {net flops} {
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN] "scan_link_[$inst getName]"]
    }
    return $net
}

# Drive a scan output, through an inverter where the flops before it invert
# SDFH has only QN and loads the inverse of SI, so the register of the k-th top flop holds the scan input bit
# itself where k is even and its inverse where k is odd. A chain with an odd count of top flops gets an inverter
# ahead of its scan output, so that every scan output repeats its scan input. A tile chain already does.
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
proc finish {net output inverted last} {
    upvar #0 block block inverter_master inverter_master
    free_output $output
    if {$inverted} {
        # Name the inverter by the chain number alone, since a bracket in a made-up name is escaped differently
        # by the parasitics writer and the netlist reader, and the net would go without parasitics.
        regexp {\[(\d+)\]} [$output getName] -> chain
        set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$chain"]
        $inverter setLocation {*}[center $last]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_inverted_$chain"]
        [$inverter findITerm Y] connect $net
    }
    $output connect $net
}

proc record_flops {report flops start top_start} {
    set position $start
    set count $top_start
    foreach inst $flops {
        puts $report "  $position [$inst getName] [expr {$count % 2 ? {inverted} : {true}}]"
        incr position
        incr count
    }
}

set tile_lengths {}
if {[info exists ::env(TILE_CHAINS)]} {
    set file [open $::env(TILE_CHAINS)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain scan_in\[(\d+)\] \S+ (\d+)} $line -> chain length]} {
            dict set tile_lengths $chain $length
        }
    }
    close $file
}

set report [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $report "# Scan chains of [$block getName], written by the stitching step of the layout flow"
puts $report "# chain SCAN_IN SCAN_OUT LENGTH INVERTER, then one line a flop: POSITION INSTANCE REGISTER_POLARITY,"
puts $report "# or for a tile chain: POSITION INSTANCE TILE_SCAN_IN TILE_SCAN_OUT TILE_LENGTH"

# Stitch the joined chains
foreach entry $joined {
    lassign $entry index tile chain return
    set input [port_term "scan_in\[$index\]"]
    set output [port_term "scan_out\[$index\]"]
    set net [output_net [$tile findITerm "scan_out\[$chain\]"] "tile_scan_out_$index"]
    set net [hook $net $return]
    finish $net $output 0 [lindex $return end]

    if {![dict exists $tile_lengths $chain]} {
        error "scan stitch: no length for tile chain $chain (TILE_CHAINS)"
    }
    set tile_length [dict get $tile_lengths $chain]
    set length [expr {$tile_length + [llength $return]}]
    if {$length > $scan_chain_limit} {
        error "scan stitch: chain $index of $length flops exceeds $scan_chain_limit"
    }
    puts $report "chain [$input getName] [$output getName] $length 0"
    puts $report "  0 [$tile getName] scan_in\[$chain\] scan_out\[$chain\] $tile_length"
    record_flops $report $return $tile_length 0
    puts "scan stitch: [$input getName] to [$output getName] on core_clk, [$tile getName] chain $chain ($tile_length) + [llength $return] flops"
}

# Stitch the top's own chains
set index $tile_chain_count
foreach entry $chains {
    lassign $entry clock chain
    if {[llength $chain] > $scan_chain_limit} {
        error "scan stitch: a chain of [llength $chain] flops on $clock exceeds $scan_chain_limit"
    }
    set input [port_term "scan_in\[$index\]"]
    set output [port_term "scan_out\[$index\]"]
    set net [hook [port_net $input] $chain]
    set inverted [expr {[llength $chain] % 2}]
    finish $net $output $inverted [lindex $chain end]

    puts $report "chain [$input getName] [$output getName] [llength $chain] $inverted"
    record_flops $report $chain 0 0
    puts "scan stitch: [$input getName] to [$output getName] on $clock, [llength $chain] flops[expr {$inverted ? {, end inverter} : {}}]"
    incr index
}
close $report
if {$index != $scan_chains} {
    error "scan stitch: [expr {$index - $tile_chain_count}] top chains made, $top_chain_count expected"
}
global_connect
