# Scan enable paths by the grade's relation

source [file join [file dirname [info script]] read_views.tcl]
set grade $::env(CHECK_GRADE)
set relation $::env(CHECK_RELATION)

# Free scan_en and read the grade's relation
# The functional constraints hold scan_en at 0, as sign-off does. The layout flow frees it and times its tree by
# the grade's stated relation, which is what this session reproduces on the flat top.
if {![file readable $relation]} {
    puts "FAIL inputs: $relation is missing"
    exit 1
}
unset_case_analysis [get_ports scan_en]
read_checked_sdc $relation
puts "views: $relation read for grade $grade"

# Count the pins that the relation covers
set enables [concat [get_pins -quiet -hierarchical */SE] [get_pins -quiet u_tile*/scan_en]]
item "relation pins" [expr {[llength $enables] > 0}] "[llength $enables] SE and tile scan_en pins"

# Time the worst path from scan_en at this corner
set check [expr {$corner eq "FF" ? "min" : "max"}]
set kind [expr {$check eq "max" ? "setup" : "hold"}]
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1]
if {[llength $paths] == 0} {
    item "scan_en $kind $corner" 0 "no timed path from scan_en"
} else {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    item "scan_en $kind $corner" [expr {$slack >= 0}] [format "worst slack %.1f ps at %s" $slack $endpoint]
    puts [format "FIGURE scan_en_%s_%s_ps %.1f" $kind $corner $slack]
}
finish "scan enable $corner"
