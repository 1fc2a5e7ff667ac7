# scan_replace fails on this kit, so every DFFHQN is replaced here by the
# SDFH of the same drive and flavour, before placement sees the flops. SE
# goes to scan_enable at once. SI stays open until the chains are stitched
# by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm scan_enable]
if {$enable_term eq "NULL"} { error "scan_swap: no scan_enable port" }
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_enable]
    $enable_term connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} { error "scan_swap: $left flops without a scan twin remain" }
puts "scan_swap: $swapped flops replaced by SDFH"

# the swap leaves the SDC's exceptions on the replaced flops without their
# objects, and write_sdc would write them broken. the names are unchanged,
# so this stage passes on the project's SDC as read by synthesis instead
proc orfs_write_sdc {output_file} {
    file copy -force $::env(RESULTS_DIR)/1_2_yosys.sdc $output_file
}
