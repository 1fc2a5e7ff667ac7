# usage: make clock (run through the flow's "run" target as the variant "clock")
# environment: ERAT_CLOCK_ODB, ERAT_CLOCK_PLAN, [ERAT_CLOCK_CLEAR]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] wire_joints.tcl]
read_db $::env(ERAT_CLOCK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ERAT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set channel [open $::env(ERAT_CLOCK_PLAN)]
set plan [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $plan] == 0 || [lindex $plan 0] eq ""} {
    error "clock_eco: the plan $::env(ERAT_CLOCK_PLAN) changes no buffer"
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# sizes
# the input wire is kept where the new cell's input pin covers the old
# one's shapes and the cell stays in place, so that the branch above keeps
# the routed delays the plan was judged on
proc pin_shapes {master name} {
    set shapes {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}
proc covers {new old} {
    foreach shape $old {
        lassign $shape layer x0 y0 x1 y1
        set inside 0
        foreach other $new {
            lassign $other other_layer u0 v0 u1 v1
            if {$layer eq $other_layer && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    return 1
}

set changed {}
foreach line $plan {
    lassign $line name old new side sink
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock_eco: no instance $name" }
    if {[[$inst getMaster] getName] ne $old} {
        error "clock_eco: $name is [[$inst getMaster] getName], the plan expects $old"
    }
    set old_master [$inst getMaster]
    replace_cell [get_cells $name] $new
    set keep_input [covers [pin_shapes [$inst getMaster] A] [pin_shapes $old_master A]]
    dict set changed $name $keep_input
    puts "clock_eco: $name $old to $new ($side branch, [expr {$keep_input ? {input pin covers the old one} : {input pin moves}}])"
}

# placement
# every other cell is locked, so only the resized buffers move, and only
# where the new size does not fit
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
}
check_placement

# wires
set rerouted {}
dict for {name keep_input} $changed {
    set inst [$block findInst $name]
    set moved [expr {[$inst getLocation] ne [lindex [dict get $before $name] 0]}]
    if {$moved} {
        puts "clock_eco: $name moved from [lindex [dict get $before $name] 0] to [$inst getLocation]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal] && $keep_input && !$moved} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted [$net getName]
    }
}
set rerouted [lsort -unique $rerouted]
puts "clock_eco: [dict size $changed] buffers resized, [llength $rerouted] nets to route again ([join $rerouted { }])"

# wires cleared after a failed attempt
# as in the ECO round (eco.tcl), a detailed route that stops with DRT-1231
# names pins without an access point, on nets that the round did not touch.
# the next attempt, in a session of its own from the same database, also
# removes the wires of those pins' nets, and the third every signal wire but
# the clock nets', keeping the global-route guides. the wires are joined on
# their own pin shapes before the route (see routing below), so this is
# only the fallback for a stop of another cause
if {[info exists ::env(ERAT_CLOCK_CLEAR)] && [file exists $::env(ERAT_CLOCK_CLEAR)]} {
    set channel [open $::env(ERAT_CLOCK_CLEAR)]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    if {$names eq "all"} {
        set names {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
            lappend names [$net getName]
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "clock_eco: net $name of the failed attempt's pins is not in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "clock_eco: wires of [llength $names] nets removed after a failed attempt ([join [lrange $names 0 9] { }])"
}
global_route -end_incremental

# routing and fill
# the layout's route left scan_enable_tree_0_30_net cut at x = 59.850 um on
# the SE bar of u_state.gen_set[241].tree[2], whose access points all lie
# left of that gcell line, and the first iteration stopped there with
# DRT-1231. such cuts are joined first (wire_joints.tcl)
join_split_wires
set drc_report $::env(REPORTS_DIR)/clock_eco_drc.rpt
file delete -force $drc_report
# the route's messages are held and printed after it, because the error
# that ends it names its pins only in the message, not in the Tcl error
utl::redirectStringBegin
set route_failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set route_output [utl::redirectStringEnd]
puts -nonewline $route_output
if {$route_failed} {
    set failed_nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_output] {
        # the database keeps the escaped name that the message prints
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend failed_nets [[$iterm getNet] getName] }
    }
    if {[llength $failed_nets]} {
        set channel [open $::env(RESULTS_DIR)/clock_failed_nets.txt w]
        puts $channel [join [lsort -unique $failed_nets] "\n"]
        close $channel
        puts "clock_eco: nets of the pins without access: [lsort -unique $failed_nets]"
    }
    error "clock_eco: detailed route failed ($message)"
}
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "clock_eco: detailed route left violations, or wrote no report ($drc_report)"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# database first, parasitics after: extraction rewrites the wires in memory
write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
puts "clock_eco: done"
