# Synthesis script
# Words: top module, file list, constraints, output folder, threads.
lassign $argv top file_list constraints out threads
set platform $::env(PLATFORM_DIR)
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
file mkdir $out
set_thread_count $threads

# Read the slow corner, RVT first, then LVT, then the macros
# SLVT is left to repair in layout, to keep the leakage mix.
foreach vt {RVT LVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        read_liberty [lindex [lsort $lib] 0]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Bar flops without a scan twin
# Only DFFHQN is later swapped for SDFH by the layout scripts, so every other flop and latch is barred.
# The odd x1p5 and xp33 sizes are barred as in the kit's own flow, for pin access.
set_dont_use {DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
close $handle
set boxes {}
foreach box [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : ""}] {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $constraints

# Build
# SYNTH_LIKE names the choices of an earlier run, so that operators are built as they were there.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like

# Report
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
report_self_check > $out/self_check.rpt
report_choices > $out/choices.txt

# Write
write_netlist $out/$top.v
write_register_record $out/registers.tsv
