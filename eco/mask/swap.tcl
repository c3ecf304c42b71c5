# Layer mask ECO: threshold swaps on the routed top, timed on wires extracted as sign-off extracts them
# The repair rounds time the top on the router's own extraction, which reads some paths several ps away from
# sign-off (record timing-gaps-1), and each round's routing moves released wires again. This last step changes
# no wire: it swaps cells between thresholds of the same footprint, which keeps their places and pins, on the
# wires of scripts/extract_wires.tcl and with each gate input timed alone, as sign-off times them.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

# Margin
# Sign-off's timer and this session read the same wires within about 0.6 ps (record timing-gaps-1).
set swap_margin 3.0
puts "eco: swap margin $swap_margin ps setup"

# Read the routed top in both modes, with the wires read before the constraints and again after them
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
set_mode func
read_checked_sdc $::env(FLOW_SDC)
set_mode shift
read_checked_sdc $::env(ECO_SHIFT_SDC)
set_mode func
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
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
read_spef -name wires $::env(FLOW_SPEF)
define_scene shift_slow -mode shift -liberty [corner_libraries slow SS] -spef wires
define_scene shift_fast -mode shift -liberty [corner_libraries fast FF] -spef wires
set scenes {slow fast shift_slow shift_fast}
source $::env(FLOW_DIR)/dont_use.tcl
source $::env(FLOW_TIMER)
set block [ord::get_db_block]

proc scene_slacks {} {
    set slacks {}
    foreach scene $::scenes {
        dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $slacks
}
proc report_slacks {stage slacks} {
    dict for {scene pair} $slacks {
        puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $stage $scene {*}$pair]
    }
}
set before [scene_slacks]
report_slacks "routed, sign-off's wires" $before

# Open every cell of the data paths to a swap
# The clock network, the registers, the memories and tiles, and the gates on the hit input registers (whose
# hold at the tile pins is thin) keep their masters. So does every net.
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
set masters {}
set places {}
set open_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    dict set masters $name [$master getName]
    dict set places $name [$inst getLocation]
    if {[$master isFiller] || [$master isBlock] || [regexp {^(clock_|clk|scan_out)} $name]
            || [regexp {^(SDF|DFF|ICG|TAP|fakeram)} [$master getName]] || [on_code_register $inst]} {
        $inst setDoNotTouch 1
    } else {
        $inst setDoNotTouch 0
        incr open_cells
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    $net setDoNotTouch [expr {[$net getSigType] ne "SIGNAL"}]
}
puts "eco: $open_cells cells open to threshold swaps"

set options [expr {[info exists eco_repair_options] ? $eco_repair_options : {}}]
if {[info exists ::env(FLOW_REPAIR_SETTINGS)] && $::env(FLOW_REPAIR_SETTINGS) ne ""} {
    source $::env(FLOW_REPAIR_SETTINGS)
    set options [expr {[info exists eco_repair_options] ? $eco_repair_options : {}}]
}
repair_timing -setup -setup_margin $swap_margin -sequence vt_swap {*}$options
set after [scene_slacks]
report_slacks "swapped" $after

# Check what changed: masters of the same footprint only, nothing moved, no cell added or removed
set swapped 0
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "eco: the swap step added $name"
    }
    if {[dict get $places $name] ne [$inst getLocation]} {
        error "eco: the swap step moved $name"
    }
    set master [[$inst getMaster] getName]
    if {[dict get $masters $name] eq $master} continue
    set old [[ord::get_db] findMaster [dict get $masters $name]]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
        error "eco: $name changed its footprint from [dict get $masters $name] to $master"
    }
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    dict incr counts $vt
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco: the swap step removed cells"
}
set by_vt [join [lmap {vt count} $counts {format "%d to %s" $count $vt}] ", "]
puts "eco: $swapped cells swapped[expr {$swapped ? " ($by_vt)" : ""}]"

# A swap speeds a cell, which may take hold slack from the paths through it: no scene may fall below zero
# where it was not already
foreach scene $scenes {
    set old [lindex [dict get $before $scene] 1]
    set new [lindex [dict get $after $scene] 1]
    if {$new < 0 && $new < $old} {
        error [format "eco: swaps broke hold in %s: %.1f ps, %.1f ps before" $scene $new $old]
    }
}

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
write_db $out/swap.odb
puts "eco: swap step finished in [expr {[clock seconds] - $start}] s"
