# Clock arrival at the hit input registers

source [file join [file dirname [info script]] read_views.tcl]
set out $::env(CHECK_OUT)

# Find the registers that the hit ports reach
set registers {}
foreach pin [get_fanout -from [get_ports {hit_o*_code[*] hit_valid hit_layer[*] hit_bin[*]}] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [get_property $pin instance]
    if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    dict set registers [get_full_name $cell] 1
}
item registers [expr {[dict size $registers] > 0}] "[dict size $registers] hit input registers"

# Write the late rising arrival at each clock pin
set table [open $out/arrivals.tsv w]
puts $table "# register\tarrival_ps ($corner, late, rising)"
set read 0
foreach name [lsort [dict keys $registers]] {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $name/CLK]}
    if {[regexp {\(core_clk \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
        puts $table "$name\t$late"
        incr read
    } else {
        puts "FAIL arrival: none read at $name/CLK"
        incr ::failed
    }
}
close $table
item arrivals [expr {$read == [dict size $registers]}] "$read of [dict size $registers] clock arrivals written to $out/arrivals.tsv"
finish "hit arrivals $corner"
