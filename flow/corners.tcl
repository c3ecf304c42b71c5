# Kit views at the slow and fast corners

set platform $::env(PLATFORM_DIR)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
    read_lef $lef
}

# Timing views of each corner
# MACRO_LIBS holds views with one corner only (the memories' typical ones), so both corners read them.
# MACRO_LIBS_SLOW and MACRO_LIBS_FAST hold the views that exist per corner, such as a hardened block's.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {SIMPLE AO OA INVBUF SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
    set corner_libs MACRO_LIBS_[string toupper $corner]
    foreach lib [concat [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] \
            [expr {[info exists ::env($corner_libs)] ? $::env($corner_libs) : ""}]] {
        read_liberty -corner $corner $lib
    }
}
