# Setup and hold slack of every endpoint, flat with the tiles

source [file join [file dirname [info script]] read_views.tcl]
set out $::env(CHECK_OUT)

# Write each endpoint's worst slack in this corner
set table [open $out/slacks.tsv w]
puts $table "# endpoint\tsetup_ps\thold_ps ($corner, $::env(CHECK_MODE))"
set count 0
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    puts $table "[get_full_name $pin]\t[format %.2f $setup]\t[format %.2f $hold]"
    incr count
}
close $table

# Worst path through each tile's hit pins
set tile_table [open $out/tile_paths.tsv w]
puts $tile_table "# tile\tcheck\tslack_ps\tstartpoint\tendpoint ($corner)"
foreach tile [lsort [lmap tile $tiles {get_full_name $tile}]] {
    foreach check {max min} {
        set paths [find_timing_paths -path_delay $check -through [get_pins "$tile/hit_code[*] $tile/hit_left[*] $tile/hit_right[*]"] -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL tile paths: no $check path through the hit pins of $tile"
            incr ::failed
            continue
        }
        set path [lindex $paths 0]
        puts $tile_table "$tile\t[expr {$check eq {max} ? {setup} : {hold}}]\t[format %.2f [get_property $path slack]]\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
    }
}
close $tile_table
item slacks [expr {$count > 0}] "$count endpoints written to $out/slacks.tsv"
finish "endpoint slacks $corner"
