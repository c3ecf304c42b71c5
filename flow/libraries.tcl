# Kit views at one corner

set platform $::env(PLATFORM_DIR)

# Pick the corner
# FLOW_CORNER names the kit's process corner (SS, TT or FF), and the slow corner is read without it.
set flow_corner [expr {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne "" ? $::env(FLOW_CORNER) : "SS"}]
if {$flow_corner ni {SS TT FF}} {
    error "libraries: FLOW_CORNER is $flow_corner, not SS, TT or FF"
}

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flow_corner}_nldm_*.lib*]] 0]
    }
}

# Macros and hardened blocks
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
    read_lef $lef
}
foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] {
    read_liberty $lib
}
