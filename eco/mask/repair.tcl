# Layer mask ECO: repair of the new logic

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set out $::env(FLOW_OUT)
set start [clock seconds]

read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
relate_scan_enable
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_DIR)/dont_use.tcl
set block [ord::get_db_block]

# Margins
# The new paths keep the leakage ECO's margins against the difference between this session and sign-off.
set eco_setup [dict get {tile 10.0 top 20.0} top]
if {[info exists eco_setup_margin]} {
    set eco_setup [dict get $eco_setup_margin top]
}
puts "eco: setup margin $eco_setup ps"

# Time every net on its placement
# The released top's parasitics lack the pins that the ECO gave its nets, which would leave the new loads of a
# port or register without wire.
estimate_parasitics -placement

# Keep every released cell and net as it is
# Repair may size and buffer only what the ECO made. A released net that a new cell joined keeps its wires too.
set released {}
set names [open $::env(ECO_RELEASED)]
foreach name [split [read $names] "\n"] {
    dict set released $name 1
}
close $names
set new_cells {}
set new_nets {}
# Tap buffers and the gates on the code registers keep their size beside the released pins.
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
set fixed {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        if {[regexp {^mask_eco_tap_} [$inst getName]] || [on_code_register $inst]} {
            dict set fixed [$inst getName] 1
        } else {
            dict set new_cells [$inst getName] 1
        }
    }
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
set guarded 0
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        $inst setDoNotTouch 1
        incr guarded
    }
}
# A net that a new cell drives is open, even where it reaches a released pin (a scan input, a tile pin), since
# buffering it changes no released path's driver.
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set mine [expr {$driver ne "NULL" && ![dict exists $released [[$driver getInst] getName]]}]
    if {$mine && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"} {
        dict set new_nets [$net getName] 1
    } elseif {![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
puts "eco: [dict size $new_cells] new cells and [dict size $new_nets] new nets open to repair, $guarded released cells kept"

# Lock every released cell for the whole step, since repair may shift neighbours to seat its buffers
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        dict set statuses [$inst getName] PLACED
        $inst setPlacementStatus FIRM
    }
}

proc report_stage {stage} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
}
report_stage placed

# Repair the new nets and paths
# A tool's own repair settings, where the make include gives a file of them
if {[info exists ::env(FLOW_REPAIR_SETTINGS)] && $::env(FLOW_REPAIR_SETTINGS) ne ""} {
    source $::env(FLOW_REPAIR_SETTINGS)
}
# Hold waits for the routed wires, since the estimates of the ports' released nets with a new load read hold
# misses that extraction does not.
set options [expr {[info exists eco_repair_options] ? $eco_repair_options : {}}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup {*}$options
report_stage repaired

# Legalise the repair's cells among the released ones, which stay locked
detailed_placement -max_displacement {60 20}
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Lift the guards again, but for those the released top had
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
estimate_parasitics -placement
report_stage legalised
write_db $out/repair.odb
puts "eco: repair step finished in [expr {[clock seconds] - $start}] s"
