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
if {$level eq "ttp_top"} {
    set tile_names [lmap tile $tiles {get_full_name $tile}]
    set cells [lmap cell $cells {expr {[get_full_name $cell] in $tile_names ? [continue] : $cell}}]
}
set flavours {}
foreach cell $cells {
    set ref [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $ref -> flavour]} {
        set flavour [dict get {R RVT L LVT SL SLVT SRAM SRAM} $flavour]
    } else {
        set flavour macros
    }
    dict set flavours [string map {\\ ""} [get_full_name $cell]] $flavour
}

# Sum the leakage of each cell by threshold voltage
# The report escapes brackets in names, so backslashes are dropped on both sides before names are compared.
report_power -instances $cells -digits 6 -format json > $out/instances.json
set file [open $out/instances.json]
set text [read $file]
close $file
set sums {RVT 0.0 LVT 0.0 SLVT 0.0 SRAM 0.0 macros 0.0}
set counted 0
foreach {match name leakage} [regexp -all -inline {"name": "([^"]*)",[^\}]*?"leakage": ([-+0-9.eE]+)} $text] {
    set name [string map {\\ ""} $name]
    if {![dict exists $flavours $name]} {
        item "leakage $label" 0 "the power report names $name, which is not a cell of this level"
        finish "leakage $label"
    }
    dict set sums [dict get $flavours $name] [expr {[dict get $sums [dict get $flavours $name]] + $leakage}]
    incr counted
}
set total [tcl::mathop::+ {*}[dict values $sums]]
if {$counted != [llength $cells] || $total <= 0.0} {
    item "leakage $label" 0 "$counted of [llength $cells] cells read from the power report, total $total W"
    finish "leakage $label"
}

# Report the figures
# The memories' leakage comes from their typical-only models and is no part of what the ECO can change.
set standard [expr {$total - [dict get $sums macros]}]
foreach flavour {RVT LVT SLVT SRAM} {
    set value [dict get $sums $flavour]
    puts [format "leakage: %s, %-4s %10.3f uW, %5.1f %% of the standard cells' leakage" $label $flavour [expr {$value * 1e6}] \
        [expr {$standard > 0.0 ? 100.0 * $value / $standard : 0.0}]]
}
puts [format "leakage: %s, macros %10.3f uW (estimate, typical-only models)" $label [expr {[dict get $sums macros] * 1e6}]]
item "leakage $label" [expr {$standard > 0.0}] [format "standard cells %.3f uW, with macros %.3f uW, over %d cells (a figure, no limit)" \
    [expr {$standard * 1e6}] [expr {$total * 1e6}] $counted]
puts [format "FIGURE leakage_cells_uw %s %.3f" $level [expr {$standard * 1e6}]]
puts [format "FIGURE leakage_total_uw %s %.3f" $level [expr {$total * 1e6}]]

finish "leakage $label"
