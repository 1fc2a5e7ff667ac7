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
# sign-off's own SPEF is read for each corner when it was extracted from
# this database, else the database is extracted here with the same rules
set spef {}
if {[info exists ::env(ERAT_PARASITICS)]} {
    foreach {corner name} {slow SS fast FF} {
        set path $::env(ERAT_PARASITICS)/$name.spef
        if {[file exists $path] && [file mtime $path] >= [file mtime $::env(ERAT_ECO_ODB)]} {
            dict set spef $corner $path
        }
    }
}
define_process_corner -ext_model_index 0 X
if {[dict size $spef] == 2} {
    puts "eco: parasitics from $::env(ERAT_PARASITICS)"
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco_start.spef
    set spef [dict create slow $::env(RESULTS_DIR)/eco_start.spef fast $::env(RESULTS_DIR)/eco_start.spef]
    puts "eco: parasitics extracted from the routed database"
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
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design -verbose
set_case_analysis 0 [get_ports scan_enable]

# slack on the routed wires
# new nets keep the placement estimate, and every net that kept its wires
# takes its extracted parasitics again
dict for {corner path} $spef {
    read_spef -corner $corner $path
}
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# figures on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_end.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_end.spef
}
eco_figures after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: done"
