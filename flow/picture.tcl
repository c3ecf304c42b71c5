# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show cells, pins and signal wires, without the supply grid
# A placed layout has no wires yet, so its picture shows cells and pins alone.
foreach kind {Power Ground} {
    gui::set_display_controls "Nets/$kind" visible false
}

# Name the area, because an offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1200 $::env(FLOW_IMAGE)

# Save a small copy where one is asked for
if {[info exists ::env(FLOW_SMALL_IMAGE)]} {
    save_image -area $area -width 480 $::env(FLOW_SMALL_IMAGE)
}
