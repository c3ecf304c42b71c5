# Leakage of one level at the typical corner

source [file join [file dirname [info script]] read_views.tcl]
set out $::env(CHECK_OUT)
set label "$level $corner"
if {$corner ne "TT"} {
    error "leakage: the figure is taken at TT, not $corner"
}

# Take this level's own cells
# At the top the tiles are linked in for their wires, and their cells count at the tile level.
set cells [get_cells *]
set blocks {}
if {$level eq "ttp_top"} {
    set tile_names [lmap tile $tiles {get_full_name $tile}]
    set cells [lmap cell $cells {expr {[get_full_name $cell] in $tile_names ? [continue] : $cell}}]
    foreach tile $tiles {
        dict lappend blocks [get_property $tile ref_name] [get_full_name $tile]
    }
}

# Sort the cells into the Vt mix and the classes outside it
# Taps, fill, decap and ties carry a Vt suffix but stay out of the mix, as in the Vt mix script.
set kinds {RVT LVT SLVT SRAM tap fill decap tie memory other}
set physical {tap fill decap}
proc cell_kind {master} {
    if {[regexp {^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$} $master -> base flavour]} {
        foreach {prefix kind} {TAPCELL tap FILLER fill DECAP decap TIE tie} {
            if {[string match $prefix* $base]} {
                return $kind
            }
        }
        return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $flavour]
    }
    if {[string match fakeram* $master]} {
        return memory
    }
    return other
}
set kind_of {}
set unmodelled {}
foreach cell $cells {
    set name [string map {\\ ""} [get_full_name $cell]]
    dict set kind_of $name [cell_kind [get_property $cell ref_name]]
    if {[get_property $cell liberty_cell] eq "NULL"} {
        dict set unmodelled $name 1
    }
}

# Read the corner and the leakage model of each Liberty file
# The timer takes leakage from the tables as characterized and does not scale it, so the figure holds at
# the files' own process, voltage and temperature, which must be one for all of them.
set conditions {}
foreach library [get_libs *] {
    set path [get_property $library filename]
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set condition {}
    foreach key {nom_process nom_voltage nom_temperature} {
        if {![regexp "\\m$key\\s*:\\s*(\[-+0-9.eE\]+)" $text -> value]} {
            item "leakage $label" 0 "$path gives no $key"
            finish "leakage $label"
        }
        lappend condition [expr {double($value)}]
    }
    dict lappend conditions $condition $path
    set groups [regexp -all {leakage_power\s*\(\s*\)\s*\{} $text]
    set stated [regexp -all {leakage_power\s*\(\s*\)\s*\{\s*value\s*:[^;]*;\s*when\s*:} $text]
    set fixed [regexp -all {\scell_leakage_power\s*:} $text]
    puts [format "liberty: %s, %s: process %g, %g V, %g C, %d of %d leakage groups conditioned on a pin state (when), %d cell_leakage_power" \
        $label $path {*}$condition $stated $groups $fixed]
}
if {[dict size $conditions] != 1} {
    item "leakage $label" 0 "the Liberty files are characterized at [dict size $conditions] conditions: [dict keys $conditions]"
    finish "leakage $label"
}
lassign [lindex [dict keys $conditions] 0] process voltage temperature
puts [format "leakage: %s, corner: process %g, %g V, %g C in all %d Liberty files" $label $process $voltage $temperature \
    [llength [get_libs *]]]

# Count the models of the physical cells
# Fill and decap are left out of the netlist, so their leakage is zero only where the kit has no model for them.
set physical_models {}
foreach {kind pattern} {tap TAPCELL* fill FILLER* decap DECAP*} {
    dict set physical_models $kind [llength [get_lib_cells -quiet */$pattern]]
}
puts "leakage: $label, Liberty models of physical cells: [join [lmap {kind count} $physical_models {string cat "$kind $count"}] {, }]"

# Set the activity
# The kit gives a standard cell's leakage per state of its pins, and the timer weighs each state by the pins'
# duties, so the figure moves with the activity. No workload is read: every input gets the timer's usual
# 0.1 transitions a clock period at duty 0.5, set here so that it does not hang on the tool's default.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set_power_activity -input -activity 0.1 -duty 0.5
puts [format "leakage: %s, activity: no workload, every input 0.1 transitions a %g ps period at duty 0.5, clocks by their\
    waveforms, propagated through the cells and registers" $label $period]

# Sum the leakage of each cell by class
# The report escapes brackets in names, so backslashes are dropped on both sides before names are compared.
report_power -instances $cells -digits 6 -format json > $out/instances.json
set file [open $out/instances.json]
set text [read $file]
close $file
set sums {}
set counts {}
foreach kind $kinds {
    dict set sums $kind 0.0
    dict set counts $kind 0
}
set without {}
set counted 0
set missing {}
foreach {match name leakage} [regexp -all -inline {"name": "([^"]*)",[^\}]*?"leakage": ([-+0-9.eE]+)} $text] {
    set name [string map {\\ ""} $name]
    if {![dict exists $kind_of $name]} {
        item "leakage $label" 0 "the power report names $name, which is not a cell of this level"
        finish "leakage $label"
    }
    set kind [dict get $kind_of $name]
    if {$kind ni $physical && ([dict exists $unmodelled $name] || $leakage <= 0.0)} {
        lappend missing $name
    }
    if {[dict exists $unmodelled $name]} {
        dict incr without $kind
    }
    dict set sums $kind [expr {[dict get $sums $kind] + $leakage}]
    dict incr counts $kind
    incr counted
}
set total [tcl::mathop::+ {*}[dict values $sums]]
if {$counted != [llength $cells] || $total <= 0.0} {
    item "leakage $label" 0 "$counted of [llength $cells] cells read from the power report, total $total W"
    finish "leakage $label"
}
if {[llength $missing] > 0} {
    item "leakage $label" 0 "[llength $missing] cells without a leakage figure: [lrange $missing 0 9]"
    finish "leakage $label"
}

# Count the pins by where their activity comes from
# A pin that nothing reaches, such as a memory's read data, has no activity and counts as always low.
set origins {}
foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
set origins [lmap {origin count} $origins {string cat [expr {$origin eq "unknown" ? "none (taken as low)" : $origin}] " $count"}]
puts "leakage: $label, pin activity: [join $origins {, }]"

# Report the figures
# The memories' leakage comes from their typical-only models and is no part of what the ECO can change.
set standard [expr {$total - [dict get $sums memory] - [dict get $sums other]}]
foreach kind $kinds {
    set note [expr {[dict exists $without $kind] ? ", [dict get $without $kind] without a Liberty model" : ""}]
    puts [format "leakage: %s, %-6s %7d cells %10.3f uW%s" $label $kind [dict get $counts $kind] \
        [expr {[dict get $sums $kind] * 1e6}] $note]
}
dict for {master names} $blocks {
    puts [format "leakage: %s, block  %7d cells of %s, counted in their own level's report" $label [llength $names] $master]
}
item "leakage $label" [expr {$standard > 0.0}] [format "standard cells %.3f uW, with memories %.3f uW, over %d cells (a figure, no limit)" \
    [expr {$standard * 1e6}] [expr {$total * 1e6}] $counted]
puts [format "FIGURE leakage_cells_uw %s %.3f" $level [expr {$standard * 1e6}]]
puts [format "FIGURE leakage_total_uw %s %.3f" $level [expr {$total * 1e6}]]

finish "leakage $label"
