# Spoiled databases for the placement gate

source $::env(FLOW_DIR)/libraries.tcl
set fault $::env(FLOW_FAULT)

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Move one macro onto another
if {$fault eq "macro"} {
    set macros [lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]]
    if {[llength $macros] < 2} {
        error "gate faults: [llength $macros] macros, two are needed"
    }
    set moved [$block findInst [lindex $macros 1]]
    lassign [[$block findInst [lindex $macros 0]] getOrigin] x y
    set status [$moved getPlacementStatus]
    $moved setPlacementStatus PLACED
    $moved setOrigin $x $y
    $moved setPlacementStatus $status
    puts "gate faults: [$moved getName] moved onto [lindex $macros 0]"
}

# Take one power pin off its rail
# A macro is taken where the level has one, so that the check is seen to judge hardened blocks too.
if {$fault eq "supply"} {
    set blocks {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
        } else {
            lappend cells $inst
        }
    }
    set done 0
    foreach inst [concat $blocks $cells] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] eq "POWER" && [$pin getNet] ne "NULL"} {
                $pin disconnect
                puts "gate faults: [$inst getName]/[[$pin getMTerm] getName] disconnected"
                set done 1
                break
            }
        }
        if {$done} break
    }
    if {!$done} {
        error "gate faults: no connected power pin found"
    }
}

write_db $::env(FLOW_OUT)/spoiled.odb
