# Leakage ECO with a planted fault

# Plant the fault with the first swap
# ECO_FAULT names it: kept turns the buffer of the first output port into its SLVT twin, which the keep-list
# forbids, and moved shifts the first swapped cell by one site. The ECO must stop on its own check either way.
rename replace_cell eco_replace_cell
set planted 0
proc replace_cell {cell master} {
    set result [eco_replace_cell $cell $master]
    if {$::planted} {
        return $result
    }
    set ::planted 1
    switch $::env(ECO_FAULT) {
        kept {
            set port [lindex [all_outputs] 0]
            set driver [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
            set buffer [$driver instance]
            regsub {_ASAP7_75t_(R|L|SL)$} [get_property $buffer ref_name] _ASAP7_75t_SL twin
            eco_replace_cell $buffer $twin
            puts "faults: [get_full_name $buffer] made $twin"
        }
        moved {
            set inst [sta::sta_to_db_inst $cell]
            lassign [$inst getOrigin] x y
            $inst setOrigin [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
            puts "faults: [$inst getName] moved by one site"
        }
        default {
            error "faults: ECO_FAULT is $::env(ECO_FAULT), not kept or moved"
        }
    }
    return $result
}

source $::env(ECO_SCRIPT)
