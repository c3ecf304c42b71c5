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

# Choose what to show
# Band cells are under a pixel at the width of the whole die. A placed top shows them as a density map, a routed
# one by its signal and clock wires. The supply grid is left out in both, because M8 and M9 would hide the rest.
foreach kind {Power Ground} {
    gui::set_display_controls "Nets/$kind" visible false
}
if {[info exists ::env(FLOW_ROUTED)]} {
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
} else {
    foreach kind {Signal Clock} {
        gui::set_display_controls "Nets/$kind" visible false
    }
    gui::set_heatmap Placement GridX 2.0
    gui::set_heatmap Placement GridY 2.0
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Name the area, because an offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(FLOW_IMAGE)

# Save a README copy
save_image -area $area -width 800 $::env(FLOW_SMALL_IMAGE)
