# Top layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show macros, pins and cell density, without wires
# Band cells are under a pixel at the width of the whole die, so a density map stands in for them.
foreach kind {Signal Clock Power Ground} {
    gui::set_display_controls "Nets/$kind" visible false
}
gui::set_heatmap Placement GridX 2.0
gui::set_heatmap Placement GridY 2.0
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Name the area, because an offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(FLOW_IMAGE)

# Save a README copy
save_image -area $area -width 800 $::env(FLOW_SMALL_IMAGE)
