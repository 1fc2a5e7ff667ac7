# usage: make eco (run through the flow's "run" target as the variant "eco")
# environment: ERAT_ECO_ODB, ERAT_SDC, ERAT_PARASITICS (optional)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ERAT_ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ERAT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# the round never extracts before it routes: extract_parasitics rewrites the
# wires of the database in memory (the routed database's total wire length
# read 5,600,685 before it and 2,541,630 after), and the detailed route of a
# round that did so started from 2,057,666 violations. sign-off's own SPEF is
# read for each corner when it was extracted from this database, else the
# final report's SPEF beside the database, written from it with the same
# rules. sign-off reads the base variant's 6_final.odb, a link to the latest
# of the layout and the ECO: its SPEF belongs to this round's input only
# while that link points at the input and the SPEF is newer than it
proc eco_link_target {path} {
    if {[file type $path] eq "link"} {
        set path [file join [file dirname $path] [file readlink $path]]
    }
    return [file normalize $path]
}
set signoff_odb [file join [file dirname $::env(RESULTS_DIR)] base 6_final.odb]
set spef {}
if {[info exists ::env(ERAT_PARASITICS)] && [file exists $signoff_odb]
    && [eco_link_target $signoff_odb] eq [eco_link_target $::env(ERAT_ECO_ODB)]} {
    foreach {corner name} {slow SS fast FF} {
        set path $::env(ERAT_PARASITICS)/$name.spef
        if {[file exists $path] && [file mtime $path] >= [file mtime $::env(ERAT_ECO_ODB)]} {
            dict set spef $corner $path
        }
    }
}
if {[dict size $spef] == 2} {
    puts "eco: parasitics from $::env(ERAT_PARASITICS)"
} else {
    set path [file rootname $::env(ERAT_ECO_ODB)].spef
    if {![file exists $path] || [file mtime $path] < [file mtime $::env(ERAT_ECO_ODB)]} {
        error "eco: no SPEF extracted from $::env(ERAT_ECO_ODB)"
    }
    set spef [dict create slow $path fast $path]
    puts "eco: parasitics from the final report's $path"
}
dict for {corner path} $spef {
    read_spef -corner $corner $path
}

proc eco_figures {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco: %s setup %.1f ps (TNS %.1f), hold %.1f ps, %d slew and %d capacitance violations" \
        $label $setup $tns $hold $slew $cap]
}
eco_figures before

# starting state
# each instance's master and place, and each net's pins, so that only the
# wires of changed nets are removed
remove_fillers
set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# repair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# scan enable
# repair_design passes over a net that case analysis holds constant, and
# scan_enable is constant in both modes. the port gets its buffer and the
# net its tree with the case analysis lifted for the repair
set enable_port [$block findBTerm scan_enable]
if {[llength [[$enable_port getNet] getITerms]] > 1} {
    lassign [$enable_port getFirstPinLocation] found x y
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_enable -buffer_name scan_enable_port_buffer \
        -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
}
# the constants are propagated again before the repair: after the tree,
# repair_design found the net without its case analysis only once a check
# had been run (5,389 loads and a 144 ns slew were left in the first
# routed database)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
puts "eco: [sta::max_slew_violation_count] slew violations with scan_enable free"
repair_design -verbose
puts "eco: [sta::max_slew_violation_count] slew violations after its repair"
set_case_analysis 0 [get_ports scan_enable]

# fill clock gates
# the copies of the fill's two gates clocked the latest flops of core_clk,
# 302 ps at SS and 66 ps after the earliest on the first routed database,
# against the 300 and 59 ps of the specification. as ICGx2 they took the
# latest to 291 ps and the skew to 55 ps on the same parasitics
set upsized 0
foreach inst [$block getInsts] {
    if {[string match "u_fill.u_*_gate.u_cell*" [$inst getName]] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_SL"} {
        replace_cell [get_cells [string map {\\ {}} [$inst getName]]] ICGx2_ASAP7_75t_SL
        incr upsized
    }
}
puts "eco: $upsized fill clock gates upsized to ICGx2"

# slack on the routed wires
# new nets keep the placement estimate, and every net that kept its wires
# takes its extracted parasitics again
dict for {corner path} $spef {
    read_spef -corner $corner $path
}

# slew on the routed wires
# repair_design judges a net on its own estimate of its wire, and a routed
# wire can be longer: three untouched nets of about 44 um, two driven by
# AO22x1 and one by a scan flop's QN, read 320 to 339 ps at SS on the
# extracted wires, against the 320 ps limit, and repair_design left them.
# the driver of each pin over its limit takes the next drive strength that
# the library has
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set sized {}
foreach line [split $slew_report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} { error "eco: slew report line not understood: $line" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[lsearch -exact $sized $name] >= 0} continue
        if {![regexp {^(.*)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} [get_property $cell ref_name] whole base drive flavor]} continue
        foreach stronger [list [expr {$drive + 1}] [expr {$drive + 2}] [expr {$drive + 3}]] {
            set master "${base}x${stronger}${flavor}"
            if {[get_lib_cells -quiet */$master] ne ""} {
                replace_cell $cell $master
                lappend sized $name
                puts "eco: [get_full_name $pin] over its slew limit, $name to $master"
                break
            }
        }
    }
}
puts "eco: [llength $sized] drivers sized up for slew on the routed wires"

# long register leaves
# a leaf net whose worst clock pin passes 65 ps at SS broke the 60 ps limit
# at the typical corner (clknet_leaf_55, 74 ps at SS and 70 ps at TT, the
# next leaf 61 and 55 ps). the loads beyond the median distance from its
# buffer get a buffer of their own, fed from the same net
set unit [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set split_leaves 0
foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_regs" [$net getName]]} continue
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend loads $iterm
    }
    if {$driver eq "" || $worst <= 65.0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set feed ""
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
    }
    set name "[$net getName]_far"
    set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_[string range $name 7 end]"]
    set far_net [odb::dbNet_create $block $name]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $far_net
        incr sum_x [lindex $entry 2]
        incr sum_y [lindex $entry 3]
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s split, worst clock pin %.1f ps at SS, %d of %d loads moved to %s" \
        [$net getName] $worst [llength $far] [llength $loads] $name]
    incr split_leaves
}
puts "eco: $split_leaves register leaves split"

# late register leaves
# the signed-off round of the frozen RTL missed the fast corner's 210 ps
# insertion by 0.1 ps at one BUFx12 leaf of 30 flops (293.3 ps at SS).
# as BUFx16f on the same parasitics that leaf read 206.6 ps at FF and
# 289.5 at SS, where a BUFx24's larger input made it later. every register
# leaf whose latest clock pin passes 290 ps at SS is driven by a BUFx16f.
# arrivals here are the slow corner's and carry the late derate of 1.05
set late_limit [expr {290.0 * 1.05}]
set late_leaves 0
foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_regs*" [$net getName]]} continue
    set driver ""
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { set latest [expr {max($latest, $arrival)}] }
    }
    if {$driver eq "" || $latest <= $late_limit || [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} continue
    replace_cell [get_cells [string map {\\ {}} [$driver getName]]] BUFx16f_ASAP7_75t_SL
    puts [format "eco: %s latest clock pin %.1f ps (derated), driver %s to BUFx16f" \
        [$net getName] $latest [$driver getName]]
    incr late_leaves
}
puts "eco: $late_leaves late register leaves driven by BUFx16f"

# scan outputs
# a chain's last flop drove its scan_out port directly, and sign-off wants
# a buffer at every port that switches. the buffer takes the port alone,
# beside its pin, and the flop's other loads stay where they are
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || ![string match "SDF*" [[$driver getMaster] getName]]} continue
    set index [string map {[ {} ] {}} [string range [$bterm getName] 8 end]]
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_port_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "eco: $buffered scan outputs buffered at their pins"

repair_design -verbose
repair_timing_helper

# placement of new and resized cells
# unchanged cells are locked, so only the new and resized ones move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before_insts $name] 3]
    }
}
check_placement

# wires of changed nets
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set moved [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$moved} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $before_insts $name]} {
                set moved 1
                break
            }
            set old [dict get $before_insts $name]
            if {[lrange $old 1 2] ne [$inst getLocation] || [lindex $old 0] ne [[$inst getMaster] getName]} {
                set moved 1
                break
            }
        }
    }
    if {$moved && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength $changed] instances added or resized, $rerouted nets to route again"
global_route -end_incremental

# routing and fill
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# database first, figures after: extraction rewrites the wires in memory
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# figures on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_end.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_end.spef
}
eco_figures after
# the pins behind the slew and capacitance counts, for the log
report_check_types -max_slew -max_capacitance -violators
puts "eco: done"
