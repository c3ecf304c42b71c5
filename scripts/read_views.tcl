# Routed views of one level at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set level $::env(CHECK_LEVEL)
set sdc $::env(CHECK_SDC)
set tile_count 8
if {$corner ni {SS TT FF}} {
    error "views: CHECK_CORNER is $corner, not SS, TT or FF"
}
if {$level ni {ttp_tile ttp_top}} {
    error "views: CHECK_LEVEL is $level, not ttp_tile or ttp_top"
}

# Report one item and keep its verdict
set passed 0
set failed 0
proc item {name good detail} {
    if {$good} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# End the session with its verdict
proc finish {title} {
    puts "$title: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# Stop on a missing input
set inputs [list $sdc $::env(TILE_NETLIST) $::env(TILE_SPEF)]
if {$level eq "ttp_top"} {
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach path [concat $inputs $::env(MACRO_LIBS)] {
    if {![file readable $path]} {
        puts "FAIL inputs: $path is missing"
        exit 1
    }
}
puts "views: $level at $corner from [join $inputs {, }]"

# Read the kit's cells at this corner and the memories' typical views
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Link the netlists
# The hierarchy is kept, so that each tile instance and its pins can be named in the flat design.
read_verilog $::env(TILE_NETLIST)
if {$level eq "ttp_top"} {
    read_verilog $::env(TOP_NETLIST)
}
link_design -hier $level

# Time as sign-off's timer does
source [file join [file dirname [info script]] .. tools check_timer.tcl]

# Find the tile instances
set tiles {}
if {$level eq "ttp_top"} {
    set tiles [get_cells -filter "ref_name == ttp_tile" *]
    if {[llength $tiles] != $tile_count} {
        puts "FAIL inputs: [llength $tiles] instances of ttp_tile in $::env(TOP_NETLIST), $tile_count expected"
        exit 1
    }
    puts "views: tile instances [lsort [lmap tile $tiles {get_full_name $tile}]]"
}

# Read the parasitics of each level
# The tile's file serves every instance, each under its own path.
proc read_parasitics {} {
    if {$::level eq "ttp_top"} {
        read_spef $::env(TOP_SPEF)
        foreach tile $::tiles {
            read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
        }
    } else {
        read_spef $::env(TILE_SPEF)
    }
}
read_parasitics

# Hide the tiles' registers from the constraints
# The top's own sign-off sees each tile as a block, so its port budgets count from the mean arrival at the top's
# registers alone. While the top's constraints are read, register queries leave out the tiles' registers, so
# that the flat design keeps the same reference register.
proc hide_tile_registers {} {
    rename all_registers all_registers_flat
    proc all_registers {args} {
        set prefixes [lmap tile $::tiles {string cat [get_full_name $tile] /}]
        set found {}
        foreach object [all_registers_flat {*}$args] {
            set name [get_full_name $object]
            if {[lsearch -exact [lmap prefix $prefixes {string first $prefix $name}] 0] < 0} {
                lappend found $object
            }
        }
        return $found
    }
}

# Read the constraints on the built tree
# The port budgets then count from the register nearest the mean clock arrival. The parasitics are read
# again afterwards, because the timer keeps the reduced nets from before the constraints' output loads. Output
# budgets are set last, from that register's arrival on the final wires.
source $::env(FLOW_DIR)/checks.tcl
source [file join [file dirname [info script]] output_budgets.tcl]
set ::clock_tree_built 1
if {$level eq "ttp_top"} {
    hide_tile_registers
}
hold_output_budgets
read_checked_sdc $sdc
if {$level eq "ttp_top"} {
    rename all_registers {}
    rename all_registers_flat all_registers
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics
foreach budget [set_output_budgets] {
    puts "views: output budget $budget"
}
puts "views: $sdc read, clocks [lmap clock [all_clocks] {get_name $clock}] propagated"

# Check that every loaded net has parasitics
# A net left out means that a file does not belong to its netlist, and that net would be timed without wires.
# A driver with no load, such as a spare tie cell, has no wire to extract and is only counted.
proc has_loads {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
    if {[llength $driver] != 1} {
        return 1
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
        if {[get_property $pin direction] eq "input"} {
            return 1
        }
    }
    return [expr {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == output"]] > 0}]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set sections [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers\.\n((?: \S+\n)*)} $annotation]
if {[llength $sections] != 8} {
    item "parasitics $level $corner" 0 "report_parasitic_annotation gave no count"
} else {
    set missing {}
    set unloaded 0
    foreach {match count kind names} $sections {
        if {$count != [llength $names]} {
            item "parasitics $level $corner" 0 "report_parasitic_annotation counts $count $kind drivers and lists [llength $names]"
        }
        foreach name $names {
            if {[has_loads $name]} {
                lappend missing "$name ($kind)"
            } else {
                incr unloaded
            }
        }
    }
    item "parasitics $level $corner" [expr {[llength $missing] == 0}] \
        "[llength $missing] loaded nets without full parasitics [lrange $missing 0 9], $unloaded unloaded drivers left out"
}
