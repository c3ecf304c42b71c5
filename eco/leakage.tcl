# Leakage recovery on a routed level

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
set level $::env(ECO_LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set start [clock seconds]

# Margins
# A swap is kept only where every path through the cell keeps this much setup and hold slack. Against sign-off's
# own timing of the closed tile, a session like this one read up to 3.8 ps more setup and 4.6 ps more hold slack
# at single endpoints, and flat timing at the top reads paths inside a tile up to 6 ps worse than the tile alone.
# Sign-off's extraction of the top reads up to 12.3 ps less setup slack than the flow's at an endpoint, and a 10 ps
# margin there left 0.4 ps at sign-off, so the top keeps 20 ps of setup. A grade's settings may give its own.
set swap_setup_margin [dict get {tile 10.0 top 20.0} $level]
set swap_hold_margin 11.0
if {[info exists eco_setup_margin]} {
    set swap_setup_margin [dict get $eco_setup_margin $level]
}
if {[info exists eco_hold_margin]} {
    set swap_hold_margin $eco_hold_margin
}
puts "eco: margins $swap_setup_margin ps setup, $swap_hold_margin ps hold"

# Read the routed level in both modes
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
set_mode func
read_checked_sdc $::env(FLOW_SDC)
set_mode shift
read_checked_sdc $::env(ECO_SHIFT_SDC)
set_mode func

# Read the wires for every scene
# The slow and fast scenes of corners.tcl time the functional mode, and the shift mode gets two scenes of its
# own on the same libraries.
proc corner_libraries {corner process} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {SIMPLE AO OA INVBUF SEQ} {
            lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach name [list MACRO_LIBS MACRO_LIBS_[string toupper $corner]] {
        if {[info exists ::env($name)]} {
            lappend files {*}$::env($name)
        }
    }
    return $files
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
read_spef -name wires $::env(FLOW_SPEF)
define_scene shift_slow -mode shift -liberty [corner_libraries slow SS] -spef wires
define_scene shift_fast -mode shift -liberty [corner_libraries fast FF] -spef wires
set scenes {slow fast shift_slow shift_fast}
set scene_names {slow "func SS" fast "func FF" shift_slow "shift SS" shift_fast "shift FF"}

# Report timing in every scene
proc slack_value {value} {
    expr {[string is double -strict $value] ? $value : 1e30}
}
proc report_scenes {stage} {
    set figures {}
    foreach scene $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        dict set figures $scene [list $setup $hold]
        puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $stage [dict get $::scene_names $scene] $setup $hold]
    }
    return $figures
}
set start_timing [report_scenes start]

# Note every endpoint's slack
set start_ends {}
foreach pin [sta::endpoints] {
    dict set start_ends [get_full_name $pin] [list [slack_value [get_property $pin slack_max]] [slack_value [get_property $pin slack_min]]]
}

# Sort the standard cells by threshold voltage
# Taps, fillers, decaps and ties are left out of the mix, as in its sign-off script.
proc flavour {master} {
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
        return ""
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
        return ""
    }
    return [dict get {R RVT L LVT SL SLVT} $suffix]
}
proc report_mix {stage} {
    set counts {RVT 0 LVT 0 SLVT 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set vt [flavour [$inst getMaster]]
        if {$vt ne ""} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "eco: %s, %d cells, RVT %d (%.1f %%), LVT %d (%.1f %%), SLVT %d (%.1f %%)" $stage $total \
        [dict get $counts RVT] [expr {100.0 * [dict get $counts RVT] / $total}] \
        [dict get $counts LVT] [expr {100.0 * [dict get $counts LVT] / $total}] \
        [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $total}]]
}
report_mix start

# Note every cell's master and place
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

# Name a timer cell as the database does
# The database escapes some brackets that the timer's names leave bare, so names are always taken from it.
proc db_name {cell} {
    [sta::sta_to_db_inst $cell] getName
}

# Trace a tree from a net through buffers, inverters and clock gates
proc tree_cells {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$pin instance]
            set name [db_name $cell]
            if {[dict exists $found $name]} continue
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            if {$lib_cell eq ""} continue
            set lib_cell [lindex $lib_cell 0]
            if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter] &&
                    ![get_property $lib_cell is_clock_gate]} continue
            dict set found $name 1
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
    }
    return [dict keys $found]
}

# Find the clock network
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}
set clock_ports [lsort -unique $clock_ports]
set keep {}
set clock_cells {}
foreach port $clock_ports {
    lappend clock_cells {*}[tree_cells [get_nets -of_objects [get_ports $port]]]
}
set clock_cells [lsort -unique $clock_cells]
foreach name $clock_cells {
    dict set keep $name clock
}

# Find the scan enable tree
set test_ports [lmap port {scan_en test_mode} {expr {[get_ports -quiet $port] eq "" ? [continue] : $port}}]
set test_cells {}
foreach port $test_ports {
    lappend test_cells {*}[tree_cells [get_nets -of_objects [get_ports $port]]]
}
set test_cells [lsort -unique $test_cells]
foreach name $test_cells {
    if {![dict exists $keep $name]} {
        dict set keep $name test
    }
}

# Find the port registers, port buffers and the logic between them
# Keeping the logic between a port and its register as well keeps every arc of the level's timing model.
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in [concat $clock_ports $test_ports]} continue
    lappend inputs $port
}
set outputs [get_ports -filter "direction == output"]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells]] {
    if {[get_full_name $cell] eq ""} continue
    set name [db_name $cell]
    if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
        dict set port_registers $name 1
    }
}
set port_buffers {}
foreach port [concat $inputs $outputs] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        dict set port_buffers [db_name [$pin instance]] 1
    }
}
set port_logic {}
foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to $outputs -only_cells]] {
    if {[get_full_name $cell] eq ""} continue
    set name [db_name $cell]
    if {[dict exists $port_registers $name] || [dict exists $port_buffers $name]} continue
    dict set port_logic $name 1
}
foreach {kind cells} [list port_register [dict keys $port_registers] port_buffer [dict keys $port_buffers] \
        port_logic [dict keys $port_logic]] {
    foreach name $cells {
        if {![dict exists $keep $name]} {
            dict set keep $name $kind
        }
    }
}

# Find the logic between the top's registers and the tiles' pins
# The tile models read a path across a tile's edge up to 27 ps more optimistic than flat timing, where the tile's
# own output buffers drive the top's wires, so every top cell on such a path keeps its master.
set tile_pins {inputs {} outputs {}}
if {[info exists tile_master]} {
    foreach tile [get_cells -quiet -filter "ref_name == $tile_master" *] {
        foreach pin [get_pins -of_objects $tile] {
            if {[regsub {.*/} [get_full_name $pin] {}] in $clock_ports} continue
            dict lappend tile_pins [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
        }
    }
}
set edge_cells {}
if {[llength [dict get $tile_pins outputs]] > 0} {
    lappend edge_cells {*}[get_fanout -from [dict get $tile_pins outputs] -only_cells]
}
if {[llength [dict get $tile_pins inputs]] > 0} {
    lappend edge_cells {*}[get_fanin -to [dict get $tile_pins inputs] -only_cells]
}
foreach cell $edge_cells {
    if {[get_full_name $cell] eq ""} continue
    set name [db_name $cell]
    if {![dict exists $keep $name]} {
        dict set keep $name tile_edge
    }
}

# Report the keep-list
set kept_counts {}
dict for {name kind} $keep {
    dict incr kept_counts $kind
}
foreach kind {clock test port_register port_buffer port_logic tile_edge} {
    if {![dict exists $kept_counts $kind]} {
        dict set kept_counts $kind 0
    }
}
puts [format "eco: keep %d cells: clock network %d (from %s), scan enable tree %d, port registers %d, port buffers %d, port logic %d, tile edge logic %d" \
    [dict size $keep] [dict get $kept_counts clock] [join $clock_ports " and "] [dict get $kept_counts test] \
    [dict get $kept_counts port_register] [dict get $kept_counts port_buffer] [dict get $kept_counts port_logic] \
    [dict get $kept_counts tile_edge]]
if {[dict get $kept_counts clock] == 0 || [dict get $kept_counts port_register] == 0} {
    error "eco: the keep-list has no clock network or no port registers"
}
set keep_file [open $out/keep.txt w]
dict for {name kind} $keep {
    puts $keep_file "$kind $name [lindex [dict get $start_cells $name] 0]"
}
close $keep_file

# Take the worst slack through a cell, the drivers of its inputs and the cells that it drives
# A new master changes the load on its drivers and the slew into the cells that it drives. The timer passes the
# worst slew of a cell's inputs to its output, so paths through the other inputs of a driven cell move too.
proc worst_through {pins} {
    set setup 1e30
    set hold 1e30
    foreach pin $pins {
        set setup [expr {min($setup, [slack_value [get_property $pin slack_max]])}]
        set hold [expr {min($hold, [slack_value [get_property $pin slack_min]])}]
    }
    list $setup $hold
}
proc checked_pins {cell} {
    set pins [get_pins -of_objects $cell]
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set direction [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
        foreach other [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
            if {$direction eq "output"} {
                lappend pins $other
            } else {
                lappend pins {*}[get_pins -of_objects [$other instance] -filter "direction == output"]
            }
        }
    }
    return $pins
}

# List the cells that may change
# SLVT cells go first and larger cells before smaller ones, since they leak the most.
set timer_cells {}
foreach cell [get_cells *] {
    dict set timer_cells [db_name $cell] $cell
}
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set vt [flavour [$inst getMaster]]
    if {$vt ni {LVT SLVT} || [dict exists $keep $name] || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    lappend candidates [list $name $vt [expr {[$master getWidth] * [$master getHeight]}]]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
set candidates [lsort -index 1 -decreasing $candidates]
puts "eco: [llength $candidates] LVT and SLVT cells outside the keep-list"

# Swap each cell to the highest Vt that the timer accepts
# RVT is tried first and LVT after it. A swap stands only if the paths through the cell, its drivers and the cells
# that it drives keep the margins after the update, or, where one was already under the hold margin, lose no hold.
set swaps {}
set refused 0
foreach candidate $candidates {
    lassign $candidate name vt
    set cell [dict get $timer_cells $name]
    set master [get_property $cell ref_name]
    set pins [checked_pins $cell]
    lassign [worst_through $pins] setup_before hold_before
    if {$setup_before < $swap_setup_margin} {
        incr refused
        continue
    }
    set targets [expr {$vt eq "SLVT" ? {R L} : {R}}]
    set kept ""
    foreach suffix $targets {
        regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$suffix target
        if {[get_lib_cells -quiet */$target] eq ""} continue
        replace_cell $cell $target
        lassign [worst_through $pins] setup_after hold_after
        if {$setup_after >= $swap_setup_margin && $hold_after >= min($swap_hold_margin, $hold_before)} {
            set kept $target
            break
        }
        replace_cell $cell $master
    }
    if {$kept eq ""} {
        incr refused
        continue
    }
    dict set swaps $name [list $master $kept]
}
puts "eco: [dict size $swaps] cells swapped, $refused left as they were"

# Take back swaps on any path that ends under the margins
# An endpoint fails where it is under a margin and under its own slack before the swaps. Each round restores every
# swapped cell in the fan-in of a failing endpoint, then times again.
proc failing_endpoints {} {
    set ends {}
    foreach pin [sta::endpoints] {
        lassign [dict get $::start_ends [get_full_name $pin]] setup_before hold_before
        set setup [slack_value [get_property $pin slack_max]]
        set hold [slack_value [get_property $pin slack_min]]
        if {$setup < min($::swap_setup_margin, $setup_before) || $hold < min($::swap_hold_margin, $hold_before)} {
            lappend ends $pin
            puts [format "eco: %s, setup %.2f ps (%.2f before), hold %.2f ps (%.2f before)" [get_full_name $pin] \
                $setup $setup_before $hold $hold_before]
        }
    }
    return $ends
}
set restored 0
for {set round 1} {$round <= 5} {incr round} {
    set ends [failing_endpoints]
    puts "eco: repair round $round, [llength $ends] endpoints under the margins"
    if {[llength $ends] == 0} break
    set restored_before $restored
    foreach cell [get_fanin -to $ends -only_cells] {
        if {[get_full_name $cell] eq ""} continue
        set name [db_name $cell]
        if {![dict exists $swaps $name]} continue
        replace_cell $cell [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
        incr restored
    }
    if {$restored > $restored_before} continue

    # Take back swaps beside the failing paths
    # A swapped cell that loads a net of such a path, or the clock net of its capture register, changes the path
    # by its pin capacitance without lying on it. This runs only where the fan-in held no swap to take back.
    set nets {}
    foreach end $ends {
        foreach cell [get_fanin -to $end -only_cells] {
            lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
        }
        set register [get_cells -quiet -of_objects $end]
        if {$register ne ""} {
            lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet [get_full_name $register]/CLK]]
        }
    }
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [db_name $cell]
            if {![dict exists $swaps $name]} continue
            replace_cell $cell [lindex [dict get $swaps $name] 0]
            dict unset swaps $name
            incr restored
        }
    }
}
if {[llength [failing_endpoints]] > 0} {
    error "eco: endpoints stay under the margins after the swaps were taken back"
}
puts "eco: $restored swaps taken back in repair, [dict size $swaps] stand"

# Count the swaps by kind
set kinds {}
dict for {name masters} $swaps {
    lassign $masters from to
    regexp {_ASAP7_75t_(R|L|SL)$} $from -> from_vt
    regexp {_ASAP7_75t_(R|L|SL)$} $to -> to_vt
    dict incr kinds "$from_vt to $to_vt"
}
puts "eco: swaps by kind: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
set swap_file [open $out/swaps.txt w]
dict for {name masters} $swaps {
    puts $swap_file "$name [join $masters { }]"
}
close $swap_file

# Check the kept cells and the placement
# A Vt swap keeps the cell's footprint and pins, so the wires stand. Any moved, added, removed or resized cell
# would need routing again, and the script stops on it instead.
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend faults "$name was added"
        continue
    }
    lassign [dict get $start_cells $name] master origin orient
    set now [$inst getMaster]
    if {[dict exists $keep $name] && [$now getName] ne $master} {
        lappend faults "$name is kept, but changed from $master to [$now getName]"
    }
    set before [[ord::get_db] findMaster $master]
    if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient ||
            [$now getWidth] != [$before getWidth] || [$now getHeight] != [$before getHeight]} {
        lappend faults "$name moved or changed its footprint"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend faults "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
}
if {[llength $faults] > 0} {
    error "eco: [llength $faults] faults in the kept cells or the placement:\n[join [lrange $faults 0 19] \n]"
}
puts "eco: [dict size $keep] kept cells keep their masters, and no cell moved or changed its footprint"

# Report the result
report_mix end
report_scenes end

# Save the level
write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells $filler_masters $out/$top.v
puts "eco: finished in [expr {[clock seconds] - $start}] s"
