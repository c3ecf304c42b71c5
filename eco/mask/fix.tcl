# Layer mask ECO: last setup and hold repairs on the routed top

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

# Margins
# As for the repair step, and the leakage ECO's hold margin, now on extracted wires in both modes
set eco_setup [dict get {tile 10.0 top 20.0} top]
if {[info exists eco_setup_margin]} {
    set eco_setup [dict get $eco_setup_margin top]
}
set eco_hold 11.0
if {[info exists eco_hold_margin]} {
    set eco_hold $eco_hold_margin
}
puts "eco: margins $eco_setup ps setup, $eco_hold ps hold"

# Read the routed top in both modes on its extracted wires
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
set_mode func
read_checked_sdc $::env(FLOW_SDC)
set_mode shift
read_checked_sdc $::env(ECO_SHIFT_SDC)
set_mode func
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
source $::env(FLOW_DIR)/dont_use.tcl
set block [ord::get_db_block]

proc report_scenes {stage} {
    foreach scene $::scenes {
        puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $stage $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
report_scenes routed

# Keep every released cell and net as it is
set released {}
set names [open $::env(ECO_RELEASED)]
foreach name [split [read $names] "\n"] {
    dict set released $name 1
}
close $names
proc on_code_register {inst} {
    if {![string match NOR2* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    string match "u_feeder.code*" [[[$net getFirstOutput] getInst] getName]
}
# With held routing (ECO_ROUTE_MODE=held), a new cell with a pin on a released net (tap and clock buffers, the
# gates on the code registers, the ends of the scan runs) keeps its master and place, since routing after this
# step leaves released wires alone.
set held_routing [expr {[info exists ::env(ECO_ROUTE_MODE)] && $::env(ECO_ROUTE_MODE) eq "held"}]
proc touches_released {inst} {
    global released
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach other [$net getITerms] {
            if {[dict exists $released [[$other getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}
set kept_cells {}
set kept_nets {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_cells [$inst getName]
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
    }
}
set open_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] || [string match mask_eco_tap_* $name] || [on_code_register $inst]
            || ($held_routing && [touches_released $inst])} {
        if {![[$inst getMaster] isFiller]} {
            $inst setDoNotTouch 1
        }
    } else {
        incr open_cells
    }
}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $released [[$driver getInst] getName]] || [llength [$net getBTerms]] > 0} {
        if {![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }
}
puts "eco: $open_cells new cells open to repair"

# Repair on the extracted wires
# Fill gives way to the repair's cells, and every released cell is locked for the whole step, since repair may
# shift neighbours to seat its buffers.
remove_fillers
set statuses {}
set places {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set places [$inst getName] [$inst getLocation]
    }
    if {([dict exists $released [$inst getName]] || ($held_routing && [$inst isDoNotTouch])) && [$inst getPlacementStatus] eq "PLACED"} {
        dict set statuses [$inst getName] PLACED
        $inst setPlacementStatus FIRM
    }
}
set options [expr {[info exists eco_repair_options] ? $eco_repair_options : {}}]
if {[info exists ::env(FLOW_REPAIR_SETTINGS)] && $::env(FLOW_REPAIR_SETTINGS) ne ""} {
    source $::env(FLOW_REPAIR_SETTINGS)
    set options [expr {[info exists eco_repair_options] ? $eco_repair_options : {}}]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Hold repair keeps the setup margin, since sign-off reads the paths from the hit ports a few ps later than
# this session does.
# Slew and capacitance first, with room for sign-off's extraction, which read 4 % more slew on new nets. The
# new clock nets are kept out, since the clock tree's new cells are the ECO's alone.
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK} || [$iterm getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
            break
        }
    }
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup {*}$options
repair_timing -hold -hold_margin $eco_hold -setup_margin $eco_setup {*}$options
report_scenes "new paths repaired"

# Mend the released paths that the new wires slowed by threshold swaps alone
# A swap keeps the cell's place, footprint and pins, so it needs no routing, as in the leakage ECO. The clock
# network, the port registers and the cells that the ECO's buffers stand beside keep their masters.
set released_open 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name] || [[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(clock_|clk|scan_out)} $name] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 0
    incr released_open
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        $net setDoNotTouch 0
    }
}
puts "eco: $released_open released cells open to threshold swaps"
repair_timing -setup -setup_margin 0 -sequence vt_swap {*}$options
report_scenes "released paths mended"

# Note what changed: the nets of every new or changed new cell are routed again, and a released cell may only
# have changed its threshold
set nets {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} continue
    if {[dict exists $released $name]} {
        set before [[ord::get_db] findMaster [dict get $masters $name]]
        if {[$before getWidth] != [[$inst getMaster] getWidth]} {
            error "eco: released cell $name changed its footprint from [dict get $masters $name] to $master"
        }
        incr swapped
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
}

detailed_placement -max_displacement {60 20}
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
# A new cell that legalisation moved needs its nets routed again too: held routing sees no move, while the
# router's incremental routing finds the moved pins itself
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} continue
    if {[dict exists $released $name]} {
        error "eco: released cell $name moved"
    }
    incr moved
    if {!$held_routing} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
}
set report [open $out/fix_nets.txt w]
puts $report [join [dict keys $nets] \n]
close $report
puts "eco: $swapped released cells swapped, $moved new cells moved, [dict size $nets] nets of new, changed or moved new cells to route again"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach name $kept_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
    [$block findNet $name] setDoNotTouch 1
}
global_connect
write_db $out/fix_placed.odb
puts "eco: fix step finished in [expr {[clock seconds] - $start}] s"
