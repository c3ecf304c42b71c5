# Layer mask ECO: changed cones, clocking, scan and placement

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix mask_eco

proc microns {value} {
    ord::dbu_to_microns $value
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "eco: no cell $name"
    }
    return $found
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_center {iterm} {
    if {[$iterm getBBox] ne "" && [[$iterm getInst] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    inst_center [$iterm getInst]
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the database"
    }
    return $net
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

# Note the released cells and their placement status
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $released] released cells"
set names [open $out/released.txt w]
puts $names [join [dict keys $released] \n]
close $names

# Find the hit input registers and the clock nets above them
# No new sink may join a leaf that clocks a hit input register, nor the net that feeds such a leaf.
set hit_ports [get_ports {hit_o*_code[*] hit_valid hit_layer[*] hit_bin[*]}]
set hit_registers {}
foreach cell [get_fanout -from $hit_ports -endpoints_only -only_cells] {
    if {[get_full_name $cell] eq "" || ![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    dict set hit_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set hit_clock_nets {}
dict for {name _} $hit_registers {
    set net [[[inst_named $name] findITerm CLK] getNet]
    dict set hit_clock_nets [$net getName] 1
    set leaf [[$net getFirstOutput] getInst]
    dict set hit_clock_nets [[[$leaf findITerm A] getNet] getName] 1
}
puts "eco: [dict size $hit_registers] hit input registers on [dict size $hit_clock_nets] leaf and parent clock nets"

# Read the plan
set plan [open $::env(ECO_PLAN)]
set lines [split [read $plan] "\n"]
close $plan

# Start each new cell at RVT
proc rvt {name} {
    regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} name
    return $name
}

set new_cells {}
set cell_anchors {}
set new_registers {}
set new_gates {}
set clock_pins {}
set enable_pins {}
set rewired_nets {}
set port_buffers {}
proc plan_net {kind name {column ""}} {
    if {$kind eq "old"} {
        set net [net_named $name]
        # A port's own net gets a buffer beside the port, so the port's released paths keep their load. Each
        # column's layer decoder has a branch of its own behind it, so that hold padding for the near columns
        # stays off the far columns' paths.
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
            if {$column ne ""} {
                return [column_branch [port_buffer $net] $column]
            }
            return [port_buffer $net]
        }
        # The code registers drive the new gates in place of the tile pins that they lose. Every other released
        # net gives the new logic a buffer of its own, so its released paths keep their load.
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match "u_feeder.code*" [[$driver getInst] getName]]} {
            return $net
        }
        return [tap_buffer $net]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}
proc port_buffer {net} {
    set name [$net getName]
    if {[dict exists $::port_buffers $name]} {
        return [dict get $::port_buffers $name]
    }
    regsub -all {[^A-Za-z0-9]+} $name _ tag
    set buffer [odb::dbInst_create $::block [master BUFx4_ASAP7_75t_R] "$::prefix\_port_$tag"]
    set load [lindex [$net getITerms] 0]
    $buffer setLocation {*}[inst_center [$load getInst]]
    $buffer setPlacementStatus PLACED
    # test_mode is kept from repair, so it takes the buffer with its guard lifted for the connection only.
    set guarded [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    $net setDoNotTouch $guarded
    set buffered [odb::dbNet_create $::block "$::prefix\_port_$tag\_net"]
    [$buffer findITerm Y] connect $buffered
    dict set ::new_cells [$buffer getName] 1
    dict set ::port_buffers $name $buffered
    return $buffered
}

proc column_branch {net column} {
    set name "[$net getName]_column$column"
    if {[dict exists $::port_buffers $name]} {
        return [dict get $::port_buffers $name]
    }
    set buffer [odb::dbInst_create $::block [master BUFx4_ASAP7_75t_R] $name]
    $buffer setLocation {*}[inst_center [[$net getFirstOutput] getInst]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $::block "$name\_net"]
    [$buffer findITerm Y] connect $branch
    dict set ::new_cells [$buffer getName] 1
    dict set ::port_buffers $name $branch
    return $branch
}

# Every new net's name ends in _net, since a netlist may not give a cell and a net one name.
set taps 0
proc tap_buffer {net} {
    set name [$net getName]
    if {[dict exists $::port_buffers $name]} {
        return [dict get $::port_buffers $name]
    }
    set tag [incr ::taps]
    set buffer [odb::dbInst_create $::block [master BUFx2_ASAP7_75t_R] "$::prefix\_tap_$tag"]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        $buffer setLocation {*}[inst_center [$driver getInst]]
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $net
    set tapped [odb::dbNet_create $::block "$::prefix\_tap_$tag\_net"]
    [$buffer findITerm Y] connect $tapped
    dict set ::new_cells [$buffer getName] 1
    dict set ::port_buffers $name $tapped
    return $tapped
}

foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        register {
            lassign $words _ name cell
            if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_} $cell -> drive]} {
                set inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_R] $name]
                dict set new_registers $name 1
            } elseif {[string match ICG* $cell]} {
                set inst [odb::dbInst_create $block [master [rvt $cell]] $name]
                dict set new_gates $name 1
            } else {
                error "eco: register $name is a $cell, which has no scan twin"
            }
            dict set new_cells $name 1
        }
        cell {
            lassign $words _ name cell
            odb::dbInst_create $block [master [rvt $cell]] $name
            dict set new_cells $name 1
        }
        connect {
            lassign $words _ name pin kind net_name
            set iterm [[inst_named $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $name has no pin $pin"
            }
            set column ""
            regexp {_column(\d)$} $name -> column
            $iterm connect [plan_net $kind $net_name $column]
        }
        clock {
            lassign $words _ name pin source
            dict set clock_pins $name [list $pin $source]
        }
        scan_enable {
            lassign $words _ name pin
            dict set enable_pins $name $pin
        }
        anchor {
            lassign $words _ name kind index
            dict set cell_anchors $name [list $kind $index]
        }
        rewire {
            lassign $words _ name pin kind net_name
            set iterm [[inst_named $name] findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [plan_net $kind $net_name]
            if {$old ne "NULL"} {
                dict set rewired_nets [$old getName] 1
            }
        }
        rewire_port {
            lassign $words _ name kind net_name
            set bterm [$block findBTerm $name]
            set old [$bterm getNet]
            $bterm disconnect
            $bterm connect [plan_net $kind $net_name]
            dict set rewired_nets [$old getName] 1
        }
        default {
            error "eco: plan line not understood: $line"
        }
    }
}
puts "eco: [dict size $new_cells] cells added from the plan, [dict size $new_registers] scan registers, [dict size $new_gates] clock gates, [dict size $port_buffers] port and tap buffers, [dict size $rewired_nets] nets lost a load"

# Note the released logic that drives nothing now
# It stays in place, so that no released cell moves or goes and the nets that feed it keep their loads. Its
# outputs are left without wires.
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set idle {}
dict for {name _} $rewired_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend idle [[$driver getInst] getName]
    }
}
set report [open $out/idle.txt w]
puts $report [join $idle \n]
close $report
puts "eco: [llength $idle] released cells drive nothing now and stay in place (idle.txt)"
set report [open $out/changed_nets.txt w]
puts $report [join [dict keys $rewired_nets] \n]
close $report

# Anchor the new registers at the hit input registers
# The mask flops of octant n stand beside the code registers of octant n, and each column's copy of the layer
# register midway between its two octants.
proc anchor_of {name} {
    if {[dict exists $::cell_anchors $name]} {
        lassign [dict get $::cell_anchors $name] kind index
        if {$kind eq "beside"} {
            return [inst_center [inst_named $index]]
        }
        return [dict get [expr {$kind eq "octant" ? $::anchors : $::middles}] $index]
    }
    if {[regexp {g_mask_column\\?\[(\d)\\?\]\.g_octant\\?\[(\d)\\?\]} $name -> column side]} {
        return [dict get $::anchors [expr {$side == 0 ? $column : 7 - $column}]]
    }
    if {[regexp {g_mask_column\\?\[(\d)\\?\]\.layer_copy} $name -> column]} {
        return [dict get $::middles $column]
    }
    return ""
}
set anchors {}
for {set octant 0} {$octant < 8} {incr octant} {
    set xs {}
    set ys {}
    for {set bit [expr {$octant * 48}]} {$bit < ($octant + 1) * 48} {incr bit} {
        set inst [$block findInst "u_feeder.code\\\[$bit\\\]\$_DFF_P_"]
        if {$inst eq "NULL"} {
            error "eco: no code register $bit"
        }
        lassign [inst_center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / 48}]
    set y [expr {[tcl::mathop::+ {*}$ys] / 48}]
    # Step into the band, away from the tile edge that the code registers line
    set band_middle [expr {([[[$block findInst u_tile0] getBBox] yMax] + [[[$block findInst u_tile7] getBBox] yMin]) / 2}]
    set y [expr {$y + ($band_middle > $y ? 1 : -1) * int(4.0 / [microns 1])}]
    dict set anchors $octant [list $x $y]
    puts [format "eco: octant %d anchor at %.1f %.1f" $octant [microns $x] [microns $y]]
}
set middles {}
for {set column 0} {$column < 4} {incr column} {
    set south [dict get $anchors $column]
    set north [dict get $anchors [expr {7 - $column}]]
    dict set middles $column [list [expr {([lindex $south 0] + [lindex $north 0]) / 2}] [expr {([lindex $south 1] + [lindex $north 1]) / 2}]]
}

# Start every new cell at its anchor or amid what it connects to
proc net_points {net skip} {
    set points {}
    if {[string match "clk*" [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} {
        return {}
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 60} {
        return {}
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[$inst getName] eq $skip || [dict exists $::new_cells [$inst getName]]} continue
        lappend points [iterm_center $iterm]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}
set die [$block getDieArea]
set spots {}
dict for {name _} $new_cells {
    set inst [inst_named $name]
    set anchor [anchor_of $name]
    if {$anchor ne ""} {
        dict set spots $name $anchor
    } elseif {[$inst isPlaced]} {
        dict set spots $name [inst_center $inst]
    } else {
        dict set spots $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
    }
}
# A cell that drives an anchored register's D pin stands with the register.
set pinned {}
dict for {name spot} $spots {
    if {[anchor_of $name] eq ""} continue
    dict set pinned $name 1
    set iterm [[inst_named $name] findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $new_cells [[$driver getInst] getName]]} {
        dict set spots [[$driver getInst] getName] [anchor_of $name]
        dict set pinned [[$driver getInst] getName] 1
    }
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name spot} $spots {
        if {[dict exists $pinned $name] || [string match "$prefix\_port_*" $name] || [string match "$prefix\_tap_*" $name]} continue
        set inst [inst_named $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach point [net_points $net $name] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $spots $other_name]} {
                    lassign [dict get $spots $other_name] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            dict set spots $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Clock the new registers
# The mask flops of each column hang on a gated branch of their own: the column's mask gate joins the column's
# gate tree on the leaf nearest to it, and drives the flops of each octant through a buffer of its own. Each
# column's copy of the layer register clocks every cycle on a new leaf, which joins the column's register tree
# on a net whose leaves clock no hit input register.
proc column_tree {root} {
    set found {}
    set nets [list [net_named $root]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $name]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set sinks 0
            set buffers 0
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} continue
                if {![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
                    incr sinks
                } else {
                    incr buffers
                }
            }
            dict set found [$output getName] [list $sinks $buffers $inst]
            lappend nets $output
        }
    }
    return $found
}
proc nearest {candidates spot} {
    lassign $spot x y
    set best ""
    set best_distance 1e30
    foreach {name point} $candidates {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}
# A layer copy's leaf drives 16 flops and takes the register tree's own leaf buffer, since a BUFx4f and a BUFx6f
# left 67 and 63 ps of clock slew at TT against the limit of 60 ps.
set leaf_master BUFx12f_ASAP7_75t_L
set gate_buffer_master BUFx4f_ASAP7_75t_L
# The mask gate drives the buffers of both its octants, which stand half a band apart: synthesis's ICGx1 left
# 116.5 ps of clock slew at their inputs at TT, so the gate takes the strongest gate of its threshold.
set strong_gate_master ICGx4_ASAP7_75t_R
set clock_cells {}
for {set column 0} {$column < 4} {incr column} {
    # Gate tree leaves: nets that drive the column's clock gates
    set gate_leaves {}
    dict for {name entry} [column_tree clock_gates_${column}_net] {
        set net [net_named $name]
        foreach iterm [$net getITerms] {
            if {[string match clknet_leaf_* $name] && [string match ICG* [[[$iterm getInst] getMaster] getName]]
                    && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gate_leaves $name [inst_center [[$net getFirstOutput] getInst]]
                break
            }
        }
    }
    # Register tree nets that feed leaves only, none of which clocks a hit input register where the column has
    # such nets, and any that feeds leaves only otherwise
    set parents {}
    set shared_parents {}
    set tree [column_tree clock_column_${column}_net]
    dict for {name entry} $tree {
        lassign $entry sinks buffers driver
        if {$sinks > 0} continue
        set leaves_only 1
        foreach iterm [[net_named $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL" || ![dict exists $tree [$output getName]] || [lindex [dict get $tree [$output getName]] 1] > 0} {
                set leaves_only 0
                break
            }
        }
        if {$leaves_only} {
            if {[dict exists $hit_clock_nets $name]} {
                lappend shared_parents $name [inst_center $driver]
            } else {
                lappend parents $name [inst_center $driver]
            }
        }
    }
    if {[llength $parents] == 0} {
        set parents $shared_parents
        puts "eco: column $column has no register tree net free of hit input registers, so its new leaves share one"
    }
    if {[llength $gate_leaves] == 0 || [llength $parents] == 0} {
        error "eco: column $column has [llength $gate_leaves] gate leaves and [llength $parents] register tree nets that feed leaves"
    }

    # The column's mask gate
    set gate_name "u_feeder.g_mask_column\\\[$column\\\].u_mask_gate.u_icg"
    set gate [inst_named $gate_name]
    $gate swapMaster [master $strong_gate_master]
    set middle [dict get $middles $column]
    dict set spots $gate_name $middle
    # The gate takes its clock through a buffer of its own beside the driver of the gate tree's first net, so
    # that net gains one short load and no released gate moves.
    set leaf clknet_0_clock_gates_${column}_net
    set root_driver [[[net_named $leaf] getFirstOutput] getInst]
    set tap [odb::dbInst_create $block [master $gate_buffer_master] "$prefix\_mask_gate_clock_$column"]
    [$tap findITerm A] connect [net_named $leaf]
    set net [odb::dbNet_create $block "$prefix\_mask_gate_clock_$column\_net"]
    [$tap findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    dict set spots [$tap getName] [inst_center $root_driver]
    dict set new_cells [$tap getName] 1
    lappend clock_cells [$tap getName]
    set gated [[$gate findITerm GCLK] getNet]
    foreach octant [list $column [expr {7 - $column}]] {
        set buffer [odb::dbInst_create $block [master $gate_buffer_master] "$prefix\_mask_clock_$octant"]
        [$buffer findITerm A] connect $gated
        set net [odb::dbNet_create $block "$prefix\_mask_clock_$octant\_net"]
        [$buffer findITerm Y] connect $net
        dict set spots [$buffer getName] [dict get $anchors $octant]
        dict set new_cells [$buffer getName] 1
        lappend clock_cells [$buffer getName]
        foreach side {0 1} {
            if {($side == 0 ? $column : 7 - $column) != $octant} continue
            for {set bit 0} {$bit < 16} {incr bit} {
                set flop [inst_named "u_feeder.g_mask_column\\\[$column\\\].g_octant\\\[$side\\\].mask\\\[$bit\\\]\$_DFFE_PP_"]
                [$flop findITerm CLK] connect $net
                dict unset clock_pins [$flop getName]
            }
        }
        puts "eco: octant $octant masks on $gate_name from $leaf"
    }
    dict unset clock_pins $gate_name

    # The layer copy's own leaf
    set parent [nearest $parents $middle]
    set buffer [odb::dbInst_create $block [master $leaf_master] "$prefix\_layer_clock_$column"]
    [$buffer findITerm A] connect [net_named $parent]
    set net [odb::dbNet_create $block "$prefix\_layer_clock_$column\_net"]
    [$buffer findITerm Y] connect $net
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [inst_named "u_feeder.g_mask_column\\\[$column\\\].layer_copy\\\[$bit\\\]\$_DFF_P_"]
        [$flop findITerm CLK] connect $net
        dict unset clock_pins [$flop getName]
    }
    # The leaf stands among the copies, at the middle where they are anchored, so that its 16 sinks hang on a short
    # net and the longer wire to the copies is on the net it joins, which a stronger buffer drives.
    dict set spots [$buffer getName] $middle
    dict set new_cells [$buffer getName] 1
    lappend clock_cells [$buffer getName]
    puts "eco: column $column layer copy on a new leaf from $parent"
}

# The AXI side's new flop joins the leaf of a released flop of its own register
dict for {name entry} $clock_pins {
    lassign $entry pin source
    if {![regexp {^(u_axi\.req_region)} $name -> base]} {
        error "eco: no clock rule for $name (from $source)"
    }
    set sibling [inst_named "u_axi.req_region\\\[3\\\]\$_DFFE_PP_"]
    [[inst_named $name] findITerm $pin] connect [[$sibling findITerm CLK] getNet]
    dict set spots $name [inst_center $sibling]
    puts "eco: $name clocked with its sibling [$sibling getName]"
}

# Connect the scan enables to the nearest released flop's
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]} {
        lappend scan_flops [$inst getName] [inst_center $inst]
    }
}
foreach name [concat [dict keys $new_registers] [dict keys $new_gates]] {
    set inst [inst_named $name]
    set pin [expr {[dict exists $new_gates $name] ? "SE" : "SE"}]
    set near [inst_named [nearest $scan_flops [dict get $spots $name]]]
    [$inst findITerm $pin] connect [[$near findITerm SE] getNet]
}
puts "eco: scan enables joined"

# Stitch the new flops into the released chains
# Each column's new flops, an even number, go into one top chain beside them as one run, so no flop after them
# changes polarity. The AXI side's one new flop goes last into the AXI chain, which then ends on an inverter.
set record [open $::env(ECO_CHAINS)]
set chains {}
set chain ""
foreach line [split [read $record] "\n"] {
    if {[regexp {^chain (\S+) (\S+) (\d+) ([01])$} $line -> input output length inverter]} {
        set chain [llength $chains]
        lappend chains [dict create input $input output $output length $length inverter $inverter items {}]
    } elseif {[regexp {^  (\d+) (\S+)} $line -> position rest]} {
        set entry [lindex $chains $chain]
        dict lappend entry items [string range $line 2 end]
        lset chains $chain $entry
    }
}
close $record
proc chain_flops {entry} {
    set names {}
    foreach item [dict get $entry items] {
        set words [split $item " "]
        if {[llength $words] == 3} {
            lappend names [lindex $words 1]
        }
    }
    return $names
}
set used_chains {}
set inserted {}
for {set column 0} {$column < 4} {incr column} {
    set group {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend group "u_feeder.g_mask_column\\\[$column\\\].layer_copy\\\[$bit\\\]\$_DFF_P_"
    }
    foreach octant [list $column [expr {7 - $column}]] {
        set side [expr {$octant == $column ? 0 : 1}]
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend group "u_feeder.g_mask_column\\\[$column\\\].g_octant\\\[$side\\\].mask\\\[$bit\\\]\$_DFFE_PP_"
        }
    }
    lappend inserted [list $column $group]
}
set chain_edits {}
foreach entry $inserted {
    lassign $entry column group
    set spot [dict get $spots [lindex $group 0]]
    set candidates {}
    for {set index 48} {$index < 63} {incr index} {
        if {$index in $used_chains} continue
        set entry [lindex $chains $index]
        if {[dict get $entry length] + [llength $group] > $scan_chain_limit} continue
        set flops [chain_flops $entry]
        for {set position 0} {$position < [llength $flops] - 1} {incr position} {
            set name [lindex $flops $position]
            set next [inst_named [lindex $flops [expr {$position + 1}]]]
            set inst [inst_named $name]
            if {[string match "*_reset*" $name]} continue
            if {[[$inst findITerm QN] getNet] eq [[$next findITerm D] getNet]} continue
            lappend candidates "$index $position" [inst_center $inst]
        }
    }
    lassign [nearest $candidates $spot] index position
    lappend used_chains $index
    lappend chain_edits [list $index $position $group]
}

# Hook each run between a flop and the next
proc scan_output {inst} {
    [$inst findITerm QN] getNet
}
foreach edit $chain_edits {
    lassign $edit index position group
    set entry [lindex $chains $index]
    set flops [chain_flops $entry]
    set after [inst_named [lindex $flops $position]]
    set before [inst_named [lindex $flops [expr {$position + 1}]]]
    set link [[$before findITerm SI] getNet]
    [$before findITerm SI] disconnect
    # The run starts behind a buffer of its own, so that hold repair can delay the run's first scan input
    # without touching the released flop's net.
    set net [tap_buffer $link]
    foreach name $group {
        set inst [inst_named $name]
        [$inst findITerm SI] connect $net
        set net [scan_output $inst]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$prefix\_scan_[llength $group]_$name"]
            [$inst findITerm QN] connect $net
        }
    }
    [$before findITerm SI] connect $net
    set items [dict get $entry items]
    set at 0
    foreach item $items {
        incr at
        if {[lindex [split $item " "] 1] eq [lindex $flops $position]} break
    }
    set new_items [lrange $items 0 [expr {$at - 1}]]
    foreach name $group {
        lappend new_items "- $name -"
    }
    lappend new_items {*}[lrange $items $at end]
    dict set entry items $new_items
    dict set entry length [expr {[dict get $entry length] + [llength $group]}]
    lset chains $index $entry
    puts "eco: chain $index takes [llength $group] flops after [lindex $flops $position], now [dict get $entry length]"
}

# The AXI flop goes last into chain 63, ahead of its scan output
set axi_flops [lsearch -all -inline -glob [dict keys $new_registers] u_axi.*]
set entry [lindex $chains 63]
set output [$block findBTerm [dict get $entry output]]
set net [$output getNet]
$output disconnect
# The chain's old end keeps its wires but not the port's name, which the netlist would otherwise give two drivers.
if {[$net getName] eq [$output getName]} {
    $net rename "scan_chain_end_63_net"
}
foreach name $axi_flops {
    set inst [inst_named $name]
    [$inst findITerm SI] connect $net
    set net [scan_output $inst]
    dict lappend entry items "- $name -"
}
set length [expr {[dict get $entry length] + [llength $axi_flops]}]
if {$length % 2} {
    set inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_R] "scan_out_inverter_63"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_inverted_63"]
    [$inverter findITerm Y] connect $net
    dict set spots [$inverter getName] [inst_center [inst_named [lindex $axi_flops end]]]
    dict set new_cells [$inverter getName] 1
}
$output connect $net
dict set entry length $length
dict set entry inverter [expr {$length % 2}]
lset chains 63 $entry
puts "eco: chain 63 takes [llength $axi_flops] flops, now $length, end inverter [expr {$length % 2}]"

# Write the chain record with positions and polarities anew
set record [open $out/scan_chains.txt w]
puts $record "# Scan chains of ttp_top after the layer mask ECO, written by its netlist step"
puts $record "# chain SCAN_IN SCAN_OUT LENGTH INVERTER, then one line a flop: POSITION INSTANCE REGISTER_POLARITY,"
puts $record "# or for a tile chain: POSITION INSTANCE TILE_SCAN_IN TILE_SCAN_OUT TILE_LENGTH"
foreach entry $chains {
    puts $record "chain [dict get $entry input] [dict get $entry output] [dict get $entry length] [dict get $entry inverter]"
    set position 0
    set count 0
    foreach item [dict get $entry items] {
        set words [split $item " "]
        if {[llength $words] == 5} {
            lassign $words _ tile tile_in tile_out tile_length
            puts $record "  $position $tile $tile_in $tile_out $tile_length"
            incr position $tile_length
        } else {
            puts $record "  $position [lindex $words 1] [expr {$count % 2 ? {inverted} : {true}}]"
            incr position
            incr count
        }
    }
    if {$position != [dict get $entry length]} {
        error "eco: chain [dict get $entry input] lists $position flops, not [dict get $entry length]"
    }
}
close $record

# Place the new cells in free sites near their spots
# Fill gives way to them. Every released cell is locked, so that only new cells move in legalisation.
remove_fillers
dict for {name spot} $spots {
    set inst [inst_named $name]
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
}
dict for {name _} $new_cells {
    set inst [inst_named $name]
    if {![$inst isPlaced]} {
        error "eco: new cell $name has no spot"
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement -max_displacement {60 20}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        $inst setPlacementStatus [dict get $released $name]
    }
}
check_placement -verbose
set moved 0.0
set far ""
dict for {name spot} $spots {
    lassign [inst_center [inst_named $name]] x y
    set distance [microns [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]]
    if {$distance > $moved} {
        set moved $distance
        set far $name
    }
}
puts [format "eco: %d new cells placed, the farthest %.1f um from its spot (%s)" [dict size $new_cells] $moved $far]
global_connect

write_db $out/netlist.odb
puts "eco: netlist step finished in [expr {[clock seconds] - $start}] s"
