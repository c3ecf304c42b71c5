# Top clock tree

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/columns.tcl
source $::env(FLOW_DIR)/top/reports.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

read_db $::env(FLOW_DB)
read_checked_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/dont_use.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Price clock wires on their layer
set_wire_rc -clock -layer $clock_wire_layer

# Build the trunk, the H-tree and the column taps
source $::env(FLOW_DIR)/top/clock_trunk.tcl

# Route the trunk high and wide
# The trunk runs about 380 um from the pin to the farthest tap, so its nets take the two upper signal layers at
# twice the width and spacing, which roughly halves their resistance.
set trunk_nets {}
foreach inst $clock_trunk_cells {
    lappend trunk_nets [[$inst findITerm A] getNet]
}
set ndr_layers [string map {- :} $clock_trunk_layers]
create_ndr -name clock_trunk -width "$ndr_layers *2" -spacing "$ndr_layers *2"
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $clock_trunk_layers [lmap net $trunk_nets {$net getName}]

# Legalize the moved gates and the trunk cells
detailed_placement
foreach inst $clock_trunk_cells {
    $inst setPlacementStatus FIRM
}

# Build the column and gate trees
# Only the nets below the column roots, the gates and the axi_clk port get a tree. The trunk above is kept.
set tree_nets [concat [dict values $column_nets] [dict values $gate_nets] $gated_nets \
    [list [[$block findBTerm axi_clk] getNet]]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $clock_tree_buffers \
    -root_buf [lindex $clock_tree_buffers end]
estimate_parasitics -placement

# Hang each memory on the register tree
# Each memory gets a buffer of its own beside its clock pin, driven from the net above the nearest leaf buffer of
# its column's ungated registers, so it sits at the level of the registers and loads no leaf. The buffer is the
# tree's largest, because a macro clock pin is a heavier load than a leaf's registers.
set clock_memory_cells {}
set leaves {}
dict for {column net} $column_nets {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                incr registers
            } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$registers > 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend leaves $column [$iterm getInst]
                }
            }
        }
    }
}
foreach iterm $memory_clocks {
    lassign [center_of $iterm] x y
    set column [column_at $x]
    set best ""
    set best_distance 1e9
    foreach leaf [dict get $leaves $column] {
        lassign [center_of $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set memory [$iterm getInst]
    set input [[$best findITerm A] getNet]
    set spot [free_spot [expr {$x + ([$memory getOrient] eq "MY" ? $spot_margin : -$spot_margin)}] $y x]
    set net [clock_buffer "clock_memory_[llength $clock_memory_cells]" [lindex $clock_tree_buffers end] $spot $input]
    lappend clock_memory_cells [lindex $clock_trunk_cells end]
    $iterm connect $net
    puts [format "cts: %s clock beside %s, below %s" [$memory getName] [$best getName] [$input getName]]
}
detailed_placement
estimate_parasitics -placement
report_clock_figures "the tree builder" $out/clock_tree.rpt

# Collect the registers below a clock net, through buffers but not through gates
proc registers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc mean_arrival {pins clock} {
    set arrivals [lmap pin $pins {lindex [clock_arrival $pin slow $clock] 0}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Delay a branch of the tree
# Delay buffers go in a chain in front of the pin, one at a time, while the delay still wanted exceeds half of
# the last buffer's. The last buffer then takes the threshold voltage that comes nearest. Returns the delay
# reached.
set delay_count 0
set delay_step 0.0
proc delay_branch {pin delay clock} {
    set before [lindex [clock_arrival $pin slow $clock] 0]
    set reached 0.0
    set inst [get_property $pin instance]
    lassign [center_of [[ord::get_db_block] findInst [get_full_name $inst]]] x y
    set last ""
    while {$delay - $reached > max($::delay_step, $::clock_balance_tolerance) / 2.0} {
        incr ::delay_count
        set last [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list $pin] -location [list $x $y] \
            -buffer_name clock_delay_$::delay_count -net_name clock_delay_net_$::delay_count]
        estimate_parasitics -placement
        set now [expr {[lindex [clock_arrival $pin slow $clock] 0] - $before}]
        set ::delay_step [expr {$now - $reached}]
        set reached $now
        if {$::delay_step <= 0.0} {
            error "cts: a delay buffer in front of [get_full_name $pin] took no time"
        }
    }
    if {$last ne ""} {
        set cell [[ord::get_db_block] findInst [get_full_name $last]]
        set best [$cell getMaster]
        set best_error [expr {abs($delay - $reached)}]
        foreach name $::clock_delay_variants {
            $cell swapMaster [[ord::get_db] findMaster $name]
            estimate_parasitics -placement
            set now [expr {[lindex [clock_arrival $pin slow $clock] 0] - $before}]
            if {abs($delay - $now) < $best_error} {
                set best [$cell getMaster]
                set best_error [expr {abs($delay - $now)}]
                set reached $now
            }
        }
        $cell swapMaster $best
        estimate_parasitics -placement
    }
    return $reached
}

# Balance the branches at the slow corner
# Every group of registers, each tile through its model and the axi_clk registers are brought to the latest
# group's mean arrival. A column's gates share a delay on their root before each gate gets its own.
set tables [tile_tables]
set groups {}
dict for {column net} $column_nets {
    dict set groups "column $column" [list [get_pins clock_column_$column/A] [registers_below $net]]
}
dict for {column gates} $column_gates {
    foreach gate $gates {
        set pins [registers_below [[$gate findITerm GCLK] getNet]]
        dict set groups "gate [$gate getName]" [list [get_pins [$gate getName]/CLK] $pins $column]
    }
}
set target 0.0
set means {}
dict for {name group} $groups {
    set mean [mean_arrival [lindex $group 1] core_clk]
    dict set means $name $mean
    set target [expr {max($target, $mean)}]
}
dict for {octant net} $tile_nets {
    set pin [get_pins u_tile$octant/core_clk]
    set total [expr {[lindex [clock_arrival $pin slow core_clk] 0] + [tile_insertion $tables $pin slow]}]
    dict set means "tile $octant" $total
    set target [expr {max($target, $total)}]
}
puts [format "cts: balancing to %.1f ps at the slow corner" $target]

dict for {column net} $gate_nets {
    set wanted {}
    dict for {name group} $groups {
        if {[string match "gate *" $name] && [lindex $group 2] == $column} {
            lappend wanted [expr {$target - [dict get $means $name]}]
        }
    }
    if {[llength $wanted] == 0} continue
    set common [tcl::mathfunc::min {*}$wanted]
    if {$common > $clock_balance_tolerance} {
        set reached [delay_branch [get_pins clock_gates_$column/A] $common core_clk]
        dict for {name group} $groups {
            if {[string match "gate *" $name] && [lindex $group 2] == $column} {
                dict set means $name [expr {[dict get $means $name] + $reached}]
            }
        }
        puts [format "cts: gates of column %d delayed %.1f ps" $column $reached]
    }
}
dict for {name group} $groups {
    set wanted [expr {$target - [dict get $means $name]}]
    if {$wanted > $clock_balance_tolerance} {
        set reached [delay_branch [lindex $group 0] $wanted core_clk]
        puts [format "cts: %s delayed %.1f ps of %.1f" $name $reached $wanted]
    }
}
dict for {octant net} $tile_nets {
    set wanted [expr {$target - [dict get $means "tile $octant"]}]
    if {$wanted > $clock_balance_tolerance} {
        set reached [delay_branch [get_pins clock_tile_$octant/A] $wanted core_clk]
        puts [format "cts: tile %d delayed %.1f ps of %.1f" $octant $reached $wanted]
    }
}

# Delay the axi_clk root
# axi_clk registers trade data with core_clk registers, so their tree starts late enough to meet the same mean.
set axi_root [lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0]
set axi_pins [registers_below [[$block findBTerm axi_clk] getNet]]
set wanted [expr {$target - [mean_arrival $axi_pins axi_clk]}]
if {$wanted > $clock_balance_tolerance} {
    set pin [get_pins "[[$axi_root getInst] getName]/[[$axi_root getMTerm] getName]"]
    set reached [delay_branch $pin $wanted axi_clk]
    puts [format "cts: axi_clk root delayed %.1f ps of %.1f" $reached $wanted]
}
puts "cts: $delay_count delay buffers"
estimate_parasitics -placement
report_clock_figures "balancing" $out/clock_balanced.rpt

# Keep the tree as balanced
# Repair would otherwise resize and move tree cells to mend paths, and the balance would be lost.
set tree_cells 0
set pending [list [[$block findBTerm core_clk] getNet] [[$block findBTerm axi_clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
            set_dont_touch [$inst getName]
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "cts: $tree_cells tree cells kept as they are"

# Time the built tree
# The port budgets follow the mean arrival once the tree stands, so the constraints are read again. scan_en is
# freed, so that shift paths are timed at the functional clock and get hold repair.
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
global_connect

# Time the scan enable by the grade's relation
# Freed, scan_en would be timed against the functional clock with the functional port budget, which it never runs
# at. Each grade states the cycles it has to reach the SE pins, and its hold stays in this repair.
relate_scan_enable

# Buffer the inputs that still meet gates
# Sign-off wants a buffer at every port. Placement buffered most inputs for load, but some go straight into
# gates, registers or a tile's pin, and these get a buffer beside their pin. Setup repair takes port buffers out again where
# that gains time, so every port net and the buffers on it are kept as they are from here on.
set buffered 0
set kept 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$port getName] in {core_clk axi_clk scan_en}} continue
    set gates 0
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend buffers [$inst getName]
        } else {
            set gates 1
        }
    }
    if {$gates} {
        lassign [center_of $port] x y
        if {$y < $band_bottom || $y > $band_top} {
            set spot [free_spot $x $band_middle y]
        } else {
            set spot [free_spot [expr {$x < $die_middle ? $x + $spot_margin : $x - $spot_margin}] $y x]
        }
        set cell [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $spot \
            -buffer_name port_buffer -net_name port_net]
        set buffers [list [get_full_name $cell]]
        incr buffered
    }
    foreach name $buffers {
        set_dont_touch $name
        incr kept
    }
    if {[llength $buffers] > 0} {
        set_dont_touch [[$port getNet] getName]
    }
}
puts "cts: $buffered inputs buffered at their ports, $kept port buffers kept"

# Rebuild the scan enable tree
# Placement buffered scan_en while it was held at 0, so its buffers were never timed. They are taken out, and
# repair builds the tree anew now that the enable is timed.
set scan_buffers {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend scan_buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
    }
}
if {[llength $scan_buffers] > 0} {
    remove_buffers $scan_buffers
}
puts "cts: [llength $scan_buffers] scan enable buffers taken out"
estimate_parasitics -placement
report_timing_figures "cts before repair" $out

# Repair slew, load, setup and hold at both corners
repair_design
check_scan_enable scan_en $scan_enable_fanout_limit
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies

# Report and save
estimate_parasitics -placement
report_timing_figures cts $out
report_clock_figures cts $out/clock.rpt
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
puts "cts: finished in [expr {[clock seconds] - $start}] s"
