# Scan inputs of one level in functional mode

source [file join [file dirname [info script]] read_views.tcl]
set label "$level"

# Classify every pin that a scan input reaches
# A scan flop loads SI only while SE is high, so a scan input is dead in functional mode when it meets nothing but
# buffers, inverters and SI pins, and every SE pin on its way follows scan_en through buffers.
set scan_en [get_ports scan_en]
set inputs [get_ports {scan_in[*]}]
set reached_flops {}
set stray {}
foreach port $inputs {
    foreach pin [get_fanout -from $port -flat -trace_arcs all] {
        if {[get_property $pin is_port]} {
            if {[get_full_name $pin] ne [get_full_name $port]} {
                lappend stray "[get_full_name $port] -> port [get_full_name $pin]"
            }
            continue
        }
        if {[get_property $pin is_hierarchical]} continue
        set cell [get_property $pin instance]
        set ref [get_property $cell ref_name]
        set name [get_property $pin lib_pin_name]
        if {[regexp {^(BUF|INV)} $ref]} continue
        if {[string match SDFH* $ref] && $name eq "SI"} {
            dict set reached_flops [get_full_name $cell] $cell
            continue
        }
        lappend stray "[get_full_name $port] -> [get_full_name $pin] ($ref)"
    }
}
item "scan inputs reach only SI pins $label" [expr {[dict size $reached_flops] > 0 && [llength $stray] == 0}] \
    "[llength $inputs] scan inputs reach [dict size $reached_flops] SI pins through buffers and inverters, [llength $stray] other pins [lrange $stray 0 4]"

# Trace each reached flop's SE back to scan_en
# Buffers and pairs of inverters may stand between them, so that SE is low whenever scan_en is.
proc driver_of {pin} {
    set drivers {}
    foreach other [get_fanin -to $pin -flat -trace_arcs all -pin_levels 1] {
        if {[get_full_name $other] eq [get_full_name $pin] || [get_property $other is_hierarchical]} continue
        if {[get_property $other is_port] || [get_property $other direction] eq "output"} {
            lappend drivers $other
        }
    }
    return $drivers
}
set strays {}
dict for {name cell} $reached_flops {
    set pin [get_pins $name/SE]
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set drivers [driver_of $pin]
        if {[llength $drivers] != 1} {
            lappend strays "$name/SE: [llength $drivers] drivers of [get_full_name $pin]"
            break
        }
        set driver [lindex $drivers 0]
        if {[get_property $driver is_port]} {
            if {[get_full_name $driver] ne "scan_en" || $inversions % 2} {
                lappend strays "$name/SE: reaches port [get_full_name $driver] through $inversions inverters"
            }
            break
        }
        set instance [get_property $driver instance]
        set ref [get_property $instance ref_name]
        if {[string match INV* $ref]} {
            incr inversions
        } elseif {![string match BUF* $ref]} {
            lappend strays "$name/SE: driven by [get_full_name $driver] ($ref)"
            break
        }
        set pin [get_pins [get_full_name $instance]/A]
    }
}
item "scan enables of those flops $label" [expr {[dict size $reached_flops] > 0 && [llength $strays] == 0}] \
    "[dict size $reached_flops] SE pins follow scan_en through buffers and inverter pairs, [llength $strays] do not [lrange $strays 0 4]"

finish "scan inputs $label"
