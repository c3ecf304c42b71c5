# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive and Vt
# SDFH has the extra pins SE and SI, so the master can't be swapped in place: the flop is made anew under its own
# name, which equivalence checking pairs by. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    error "scan swap: port scan_en has no net"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    # Note the nets of the old flop
    set nets {}
    foreach term {CLK D QN} {
        set iterm [$inst findITerm $term]
        dict set nets $term [$iterm getNet]
    }
    set inst_name [$inst getName]

    # Make the scan flop under the same name
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
global_connect
puts "scan swap: $swapped flops now SDFH"
