# usage: make eco3 (run through the flow's "run" target as the variant "eco3")
# environment: ERAT_ECO_ODB, ERAT_SDC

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
# the final report's SPEF of the input round, extracted from its wires.
# nothing is estimated before the edits below
set spef [file rootname $::env(ERAT_ECO_ODB)].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ERAT_ECO_ODB)]} {
    error "eco: no SPEF extracted from $::env(ERAT_ECO_ODB)"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc eco_figures {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
        $label $setup $hold $slew $cap]
}
eco_figures before

# starting state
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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# slew on the routed wires
# a pin over its limit whose driver has a stronger size gets it. the
# scan-enable tree ended in a BUFx24 with 76 loads that repair_design
# judged at 101 ps on its estimate and that read 322 ps at SS on its routed
# wire: a driver at its strongest size keeps its nearer half of the loads,
# and a copy beside the farther half takes them
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set violations {}
foreach line [split $slew_report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} { error "eco: slew report line not understood: $line" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "eco: no net at [lindex $line 0]" }
    if {![dict exists $violations [get_full_name $net]]} { dict set violations [get_full_name $net] $pin }
}
set handled {}
dict for {net_name pin} $violations {
    set net [get_nets $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { error "eco: [get_full_name $net] has [llength $drivers] drivers" }
    set cell [get_cells -of_objects $drivers]
    set name [get_full_name $cell]
    if {[lsearch -exact $handled $name] >= 0} continue
    lappend handled $name
    set master [get_property $cell ref_name]
    set stronger ""
    if {[regexp {^(.*)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master whole base drive flavor]} {
        foreach size [list [expr {$drive + 1}] [expr {$drive + 2}] [expr {$drive + 3}]] {
            if {[get_lib_cells -quiet */${base}x${size}${flavor}] ne ""} {
                set stronger ${base}x${size}${flavor}
                break
            }
        }
    }
    if {$stronger ne ""} {
        replace_cell $cell $stronger
        puts "eco: [get_full_name $pin] over its slew limit, $name to $stronger"
        continue
    }
    set driver_inst [$block findInst [string map {\\ {}} $name]]
    set db_net [$block findNet [string map {\\ {}} [get_full_name $net]]]
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { error "eco: $name ($master) is at its strongest size and is no buffer" }
    set feed [[lindex $inputs 0] getNet]
    lassign [[$driver_inst findITerm Y] getAvgXY] found driver_x driver_y
    set ranked {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set copy [odb::dbInst_create $block [$driver_inst getMaster] "${name}_far"]
    set far_net [odb::dbNet_create $block "[$db_net getName]_far"]
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $far_net
        incr sum_x [lindex $entry 2]
        incr sum_y [lindex $entry 3]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts "eco: [get_full_name $pin] over its slew limit, $name ($master) keeps [expr {[llength $ranked] - [llength $far]}] loads and ${name}_far takes [llength $far]"
}
puts "eco: [llength $handled] drivers handled for slew on the routed wires"

# hold after the swaps, with the extracted wires of every unchanged net
repair_timing_helper

# placement of new and resized cells
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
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
            if {![dict exists $before_insts [$inst getName]]} {
                set moved 1
                break
            }
            set old [dict get $before_insts [$inst getName]]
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
puts "eco: $changed instances added or resized, $rerouted nets to route again"
global_route -end_incremental

# routing and fill
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# database first, figures after: extraction rewrites the wires in memory
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_end.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_end.spef
}
eco_figures after
report_check_types -max_slew -max_capacitance -violators
puts "eco: done"
