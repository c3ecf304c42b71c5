# Layer mask ECO: routing of the new and changed nets, second session: route them with the clock wires held
#
# Read from the DEF of the first session. The router also moves wires of nets that it was not asked to route,
# clock trunks among them, whatever their wire type says. Every clock wire is therefore held as a fixed special
# wire of its own net (ECO_HOLD=all holds the signal wires too). A grown clock net, one that kept its released
# pins and wires and only gained new pins, keeps its wires: a branch net joins its new pins to the nearest
# released pin, and only the branch is routed. Grown signal nets and every net to route are torn up and routed
# whole; the other signal nets keep their wires where the router leaves them. A held net whose wires on M1 or M2
# meet or shut in a pin or a new cell's obstruction is routed again, and such clock nets are named. The routed
# DEF goes to wiring.py, which splices every regular net and branch into the design with its held wires.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

proc read_names {path} {
    set names {}
    set handle [open $path]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $handle
    return $names
}
set released [read_names $::env(ECO_RELEASED)]
# ECO_HOLD: "clock" holds the clock nets alone and leaves the signal nets' wires to the router, which keeps them
# where it can; "all" holds every wire but those of the nets to route.
set hold_signals [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "all"}]
set to_route [read_names $::env(ECO_ROUTE_LIST)]
set grown [read_names $::env(ECO_GROWN)]

# Nets routed whole: their old wires go
set torn 0
set grown_signal 0
dict for {name _} $grown {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: grown net $name is not in the design"
    }
    if {[$net getSigType] ne "CLOCK"} {
        dict unset grown $name
        incr grown_signal
    }
}
dict for {name _} $to_route {
    if {[dict exists $grown $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name to route is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr torn
    }
}

# Grown nets: a branch from the nearest released pin to the new pins
proc pin_point {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set branches [open $out/branches.txt w]
set count 0
set anchors {}
dict for {name _} $grown {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: grown net $name is missing or has no wires"
    }
    set new_terms {}
    set old_terms {}
    foreach iterm [$net getITerms] {
        if {[dict exists $released [[$iterm getInst] getName]]} {
            lappend old_terms $iterm
        } else {
            lappend new_terms $iterm
        }
    }
    set old_terms [concat $old_terms [$net getBTerms]]
    if {[llength $new_terms] == 0 || [llength $old_terms] == 0} {
        error "eco: grown net $name has [llength $new_terms] new and [llength $old_terms] released pins"
    }
    set sx 0
    set sy 0
    foreach term $new_terms {
        lassign [pin_point $term] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $new_terms]}]
    set cy [expr {$sy / [llength $new_terms]}]
    set anchor ""
    set best 0
    foreach term $old_terms {
        lassign [pin_point $term] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$anchor eq "" || $distance < $best} {
            set anchor $term
            set best $distance
        }
    }
    incr count
    set branch [odb::dbNet_create $block eco_branch_$count]
    $branch setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $branch setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach term [concat [list $anchor] $new_terms] {
        $term disconnect
        $term connect $branch
    }
    puts $branches "eco_branch_$count $name"
    set box [$anchor getBBox]
    dict set anchors $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $branches
puts "eco: $torn nets torn up ($grown_signal of them grown signal nets), $count grown clock nets get a branch"

# What the nets to route must reach or pass, on M1 and M2, in buckets of 2 um, each with the spacing around it:
# the pin shapes of their cells, and the obstructions inside new cells (flops and clock gates have M2 inside).
set pin_layer M1
set track_layer M2
set bucket [expr {int([$block getDbUnitsPerMicron] * 2)}]
set spacing [expr {int([$block getDbUnitsPerMicron] * 0.018)}]
set blocker_buckets {}
set blockers {}
proc place_box {inst box} {
    # A master's box in the die's coordinates
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    switch [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        R180 {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        default {error "eco: cell [$inst getName] has orientation [$inst getOrient]"}
    }
    list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
}
proc add_blocker {box layer kind} {
    global blockers blocker_buckets bucket spacing
    lassign $box x1 y1 x2 y2
    set x1 [expr {$x1 - $spacing}]
    set y1 [expr {$y1 - $spacing}]
    set x2 [expr {$x2 + $spacing}]
    set y2 [expr {$y2 + $spacing}]
    set id [llength $blockers]
    lappend blockers [list $x1 $y1 $x2 $y2 $layer $kind]
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
            dict lappend blocker_buckets "$i,$j" $id
        }
    }
}
set reach_pins 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    foreach iterm [$net getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni [list $pin_layer $track_layer]} continue
                add_blocker [place_box [$iterm getInst] $box] [$layer getName] pin
            }
        }
        incr reach_pins
    }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} continue
    foreach box [[$inst getMaster] getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni [list $pin_layer $track_layer]} continue
        add_blocker [place_box $inst $box] [$layer getName] obstruction
    }
    incr new_cells
}
proc blockers_met {x1 y1 x2 y2} {
    global blocker_buckets bucket blockers
    set result {}
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
            if {![dict exists $blocker_buckets "$i,$j"]} continue
            foreach id [dict get $blocker_buckets "$i,$j"] {
                lassign [lindex $blockers $id] a b c d
                if {$x1 < $c && $a < $x2 && $y1 < $d && $b < $y2} {
                    lappend result $id
                }
            }
        }
    }
    lsort -unique -integer $result
}
proc overlaps {box x1 y1 x2 y2} {
    lassign $box a b c d
    expr {$x1 < $c && $a < $x2 && $y1 < $d && $b < $y2}
}

# Shapes of a wire as {kind layer-or-via x1 y1 x2 y2 layers}; a via by its box and the routing layers it lands on
proc wire_shapes {wire} {
    set result {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend result [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]]
        } else {
            set layer [$shape getTechLayer]
            lappend result [list rect $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                [list [$layer getName]]]
        }
    }
    return $result
}

# Which held wires would block the nets to route
# A wire or via landing on M1 or M2 that meets a pin shape or a new cell's obstruction on its layer (with the
# spacing around it) shorts or crowds it: that net is routed again. An M2 wire across an M1 pin takes one of its
# access tracks; with every wire held, when those crossing a pin cover half its height or more, their nets are
# routed again (with clock wires alone held, the router moves signal wires out of the way itself), clock
# nets only where they meet a blocker themselves, and those are named. A grown clock net does not meet its own
# anchor pin.
set nets_shapes {}
set crossings {}
set freed {}
set clock_blocking {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {!$clock && !$hold_signals} continue
    set shapes [wire_shapes [$net getWire]]
    dict set nets_shapes $name $shapes
    set anchor [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : ""}]
    set blocking 0
    foreach shape $shapes {
        lassign $shape kind object x1 y1 x2 y2 layers
        if {$pin_layer ni $layers && $track_layer ni $layers} continue
        if {$anchor ne "" && [overlaps $anchor $x1 $y1 $x2 $y2]} continue
        foreach id [blockers_met $x1 $y1 $x2 $y2] {
            lassign [lindex $blockers $id] a b c d layer what
            if {$layer in $layers} {
                set blocking 1
                break
            }
            if {$kind eq "rect" && $layers eq [list $track_layer] && $layer eq $pin_layer && $what eq "pin"} {
                dict lappend crossings $id [list $name $y1 $y2]
            }
        }
        if {$blocking} break
    }
    if {$blocking} {
        if {$anchor ne ""} {
            error "eco: grown clock net $name meets a pin or a new cell's obstruction away from its anchor"
        }
        dict set freed $name 1
        if {$clock} {
            lappend clock_blocking $name
        }
    }
}
set shut_by_tracks 0
set shut_fraction [expr {[info exists ::env(ECO_SHUT_FRACTION)] ? $::env(ECO_SHUT_FRACTION) : 0.5}]
dict for {id crossing} $crossings {
    lassign [lindex $blockers $id] a b c d
    set intervals {}
    foreach item $crossing {
        lassign $item name y1 y2
        if {[dict exists $freed $name]} continue
        lappend intervals [list [expr {max($y1 - $spacing, $b)}] [expr {min($y2 + $spacing, $d)}]]
    }
    set covered 0
    set end $b
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval y1 y2
        if {$y2 <= $end} continue
        set covered [expr {$covered + $y2 - max($y1, $end)}]
        set end $y2
    }
    if {$hold_signals && $covered >= $shut_fraction * ($d - $b)} {
        incr shut_by_tracks
        foreach item $crossing {
            set clock [expr {[[$block findNet [lindex $item 0]] getSigType] eq "CLOCK"}]
            if {$clock != $hold_signals} {
                dict set freed [lindex $item 0] 1
                if {$clock} {
                    lappend clock_blocking [lindex $item 0]
                }
            }
        }
    }
}

# Hold every other wire as a fixed special wire of its own net
proc hold_net {net shapes anchor} {
    global pin_layer track_layer
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes 0
    foreach shape $shapes {
        lassign $shape kind object x1 y1 x2 y2 layers
        # The anchor pin of a branch stays open: the net's own M1 and V1 on it are left to the branch, and of a
        # via from M1 only its landing on M2 is held.
        if {$anchor ne "" && $pin_layer in $layers && [overlaps $anchor $x1 $y1 $x2 $y2]} {
            if {$kind eq "via"} {
                set box [$object getBBox]
                set dx [expr {$x1 - [$box xMin]}]
                set dy [expr {$y1 - [$box yMin]}]
                foreach part [$object getBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq $track_layer} {
                        odb::dbSBox_create $swire $layer [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}] NONE
                        incr boxes
                    }
                }
            }
            continue
        }
        if {$kind eq "via"} {
            set box [$object getBBox]
            odb::dbSBox_create $swire $object [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
        }
        incr boxes
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    return $boxes
}
set held 0
set held_boxes 0
set clock_nets 0
dict for {name shapes} $nets_shapes {
    set net [$block findNet $name]
    if {[dict exists $freed $name]} {
        odb::dbWire_destroy [$net getWire]
        continue
    }
    set anchor [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : ""}]
    incr held_boxes [hold_net $net $shapes $anchor]
    incr held
    incr clock_nets [expr {[$net getSigType] eq "CLOCK"}]
}
set report [open $out/freed_nets.txt w]
puts $report [join [dict keys $freed] \n]
close $report
puts "eco: $reach_pins pins to reach, $new_cells new cells; [dict size $freed] held nets would block them ($shut_by_tracks pins by M2 tracks) and are routed again (freed_nets.txt)"
puts "eco: $held nets held as fixed wires ($held_boxes shapes), $clock_nets of them clock nets; clock nets routed again, as they meet or shut in a pin or a new cell's obstruction: [join [lsort -unique $clock_blocking] {, }]"

# Keep the tracks beside the clock wires free
# A new wire on a track beside a clock wire adds coupling to it: with the clock wires held, the trunk's nets
# still gained up to 2.3 fF and the clock reached the hit input registers up to 18.7 ps later (record
# mask-eco-2). Beside every held clock wire on M4 and up that is 2 um long or more, the first two tracks on each
# side get a routing blockage in this session alone, where no special wire, block or port lies. The router
# moves signal wires off them.
set keepout_tracks [expr {[info exists ::env(ECO_CLOCK_KEEPOUT)] ? $::env(ECO_CLOCK_KEEPOUT) : 2}]
set keepout_level 4
set keepout_length [expr {int([$block getDbUnitsPerMicron] * 2)}]
set special_buckets {}
proc add_special {layer x1 y1 x2 y2 net} {
    global special_buckets bucket
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
            dict lappend special_buckets "$layer,$i,$j" [list $x1 $y1 $x2 $y2 $net]
        }
    }
}
proc meets_special {layer x1 y1 x2 y2} {
    global special_buckets bucket
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
            if {![dict exists $special_buckets "$layer,$i,$j"]} continue
            foreach box [dict get $special_buckets "$layer,$i,$j"] {
                lassign $box a b c d
                if {$x1 < $c && $a < $x2 && $y1 < $d && $b < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}
set clock_rects {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] < $keepout_level} continue
            add_special [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
            if {[$net getSigType] eq "CLOCK" && [$layer getRoutingLevel] >= $keepout_level} {
                lappend clock_rects [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set blocks {}
set margin [expr {int([$block getDbUnitsPerMicron] * 1)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set die [$block getDieArea]
set keepouts 0
set skipped 0
if {$keepout_tracks > 0} {
    foreach rect $clock_rects {
        lassign $rect layer x1 y1 x2 y2
        set pitch [$layer getPitch]
        set width [$layer getWidth]
        set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
        if {($horizontal ? $x2 - $x1 : $y2 - $y1) < $keepout_length} continue
        set centre [expr {$horizontal ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
        for {set k 1} {$k <= $keepout_tracks} {incr k} {
            foreach side {-1 1} {
                set c [expr {$centre + $side * $k * $pitch}]
                set lo [expr {$c - $width / 2}]
                set hi [expr {$c + $width / 2}]
                if {$horizontal} {
                    set box [list $x1 $lo $x2 $hi]
                } else {
                    set box [list $lo $y1 $hi $y2]
                }
                lassign $box a b c2 d
                set inside [expr {$a > [$die xMin] + $margin && $b > [$die yMin] + $margin
                    && $c2 < [$die xMax] - $margin && $d < [$die yMax] - $margin}]
                set clear [expr {$inside && ![meets_special [$layer getName] $a $b $c2 $d]}]
                foreach macro $blocks {
                    if {!$clear} break
                    if {[overlaps $macro $a $b $c2 $d]} {
                        set clear 0
                    }
                }
                if {!$clear} {
                    incr skipped
                    continue
                }
                odb::dbObstruction_create $block $layer $a $b $c2 $d
                incr keepouts
            }
        }
    }
}
puts "eco: [llength $clock_rects] clock wires on M$keepout_level and up, $keepouts routing blockages on the $keepout_tracks tracks beside them, $skipped left out where a special wire, block or port is near"
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
puts "eco: $open_nets nets to route"

# Route
proc count_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
# A grown clock net's own wires, less what lies on its anchor pin, can leave an M2 piece under the minimum
# area here, and a held wire's end can stand too near a keep-out blockage. The spliced design has the whole net
# and no blockage, and is checked again in the third session.
proc anchored_min_area {file} {
    global anchors
    set count 0
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {_ type sources} [regexp -all -inline -line {violation type: (.*)\n\s*srcs: (.*)} $text] {
        set nets [regexp -all -inline {net:(\S+)} $sources]
        if {[string trim $type] eq "Min Area" && [llength $nets] == 2 && [dict exists $anchors [lindex $nets 1]]} {
            incr count
        } elseif {[string match "*obstruction:*" $sources] && [llength $nets] == 2
                && [$::block findNet [lindex $nets 1]] ne "NULL" && [[$::block findNet [lindex $nets 1]] isSpecial]} {
            # A held wire against a keep-out blockage, which the spliced design does not have
            incr count
        }
    }
    return $count
}
set artefacts [anchored_min_area $out/drc.rpt]
set violations [expr {[count_violations $out/drc.rpt] - $artefacts}]
# Every regular net may carry new wires now: all of them go to the splice, with the grown clock nets whose
# branches were routed
# branches were routed, and the nets that were torn up or freed, some of which have no load left to route to
set spliced $grown
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match eco_branch_* [$net getName]]} continue
    if {[$net getWire] ne "NULL" || [dict exists $to_route [$net getName]] || [dict exists $freed [$net getName]]} {
        dict set spliced [$net getName] 1
    }
}
set report [open $out/regular_nets.txt w]
puts $report [join [dict keys $spliced] \n]
close $report
puts "eco: $violations router DRC violations, besides $artefacts that this session alone has (minimum areas of grown clock nets without their anchor's wires, held wires against keep-out blockages)"
write_def $out/routed.def
if {$violations > 0} {
    error "eco: detailed routing left $violations violations, listed in $out/drc.rpt"
}
puts "eco: held routing finished in [expr {[clock seconds] - $start}] s"
