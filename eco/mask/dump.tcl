# Netlist dump: one line an instance pin and one a port
set out $::env(DUMP_OUT)
if {[info exists ::env(DUMP_NETLIST)]} {
    source $::env(FLOW_DIR)/libraries.tcl
    read_verilog $::env(DUMP_NETLIST)
    link_design ttp_top
} else {
    read_db $::env(FLOW_DB)
}
set block [ord::get_db_block]
set file [open $out w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $file "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set kind [expr {[$master isBlock] ? "block" : "cell"}]
    set loc [$inst getLocation]
    puts $file "inst [$inst getName] [$master getName] $kind [lindex $loc 0] [lindex $loc 1] [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm getSigType] in {POWER GROUND}} continue
        puts $file "pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
}
close $file
