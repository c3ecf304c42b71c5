# Wires of a routed level as sign-off extracts them

set platform $::env(PLATFORM_DIR)
set def $::env(WIRES_DEF)
set spef $::env(WIRES_SPEF)
set level $::env(WIRES_LEVEL)

# Stop on a missing input
foreach path [concat $def $::env(WIRES_LEFS)] {
    if {![file readable $path]} {
        puts "FAIL wires $level: $path is missing"
        exit 1
    }
}

# Read the routed level
foreach lef $::env(WIRES_LEFS) {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "FAIL wires $level: $def holds [$block getName]"
    exit 1
}

# Give the vias the kit's resistance
# The technology LEF has none, and the kit sets them in its RC script, which needs units and a linked design.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*]] 0]
source $platform/setRC.tcl
set vias {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        lappend vias "[$layer getName] [format %.1f [$layer getResistance]]"
    }
}
if {[llength $vias] == 0} {
    puts "FAIL wires $level: no via has a resistance"
    exit 1
}
puts "wires: $level via ohms [join $vias {, }]"

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "PASS wires $level: [llength [$block getNets]] nets extracted from [file tail $def] into [file tail $spef]"
