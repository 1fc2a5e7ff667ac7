# usage: make eco1 (run through the flow's "run" target as the variant "eco1")
# environment: ERAT_ECO_ODB, ERAT_ECO_SPEF, ERAT_ECO1_PLAN, ERAT_ECO1_CHANGES

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_accept.tcl]
source [file join [file dirname [file normalize [info script]]] wire_joints.tcl]
source $::env(ERAT_ECO1_PLAN)
read_db $::env(ERAT_ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $::env(ERAT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# the final report's SPEF of the frozen database, read for both corners. the
# SDC is read again after each SPEF, so the port budgets use the routed
# arrivals, as sign-off reads them
proc read_parasitics {spef} {
    dict for {corner path} $spef {
        read_spef -corner $corner $path
    }
    uplevel #0 [list source $::env(ERAT_SDC)]
    set_propagated_clock [all_clocks]
}
read_parasitics [dict create slow $::env(ERAT_ECO_SPEF) fast $::env(ERAT_ECO_SPEF)]

proc eco_figures {label} {
    set line "eco1: $label"
    foreach {corner name} {slow SS fast FF} {
        append line [format " %s setup %.1f ps hold %.1f ps," $name \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    append line [format " %d slew and %d capacitance violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
}
eco_figures "frozen database:"

# nets over a limit in the frozen database are the base's and are left as
# they are. the acceptance still judges them
set frozen_over {}
foreach violator [limit_violators -max_slew -max_capacitance -max_fanout] {
    set pin [get_pins -quiet [lindex $violator 1]]
    if {$pin ne ""} { dict set frozen_over [get_full_name [get_nets -of_objects $pin]] 1 }
}
puts "eco1: [dict size $frozen_over] nets over a limit in the frozen database"

# starting state
# each instance's master and place, and each net's pins. the start
# instances are those of the frozen database less its fill cells, which are
# placed again after routing
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc record_state {} {
    global before_insts before_nets
    set block [ord::get_db_block]
    set before_insts {}
    foreach inst [$block getInsts] {
        dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    set before_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before_nets [$net getName] [net_pins $net]
    }
}

remove_fillers
record_state
set start_insts $before_insts
set start_nets $before_nets

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# registers of the frozen database
# synthesis names a flop after its register and its inferred cell
# ($_SDFFE_PP0P_ and the like), which the patched RTL can change, so both
# sides are matched without that suffix. the database escapes the
# brackets of a name, and the netlist's names are read without escapes
set registers {}
foreach inst [$block getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name]} {
        dict set registers $name $inst
    }
}

proc register_inst {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco1: register $name of the patched netlist is not in the frozen database"
    }
    return [dict get $registers $name]
}

set target_x 0
set target_y 0
foreach target $eco1_targets {
    lassign [[register_inst [lindex $target 0]] getLocation] x y
    incr target_x $x
    incr target_y $y
}
set target_x [expr {$target_x / [llength $eco1_targets]}]
set target_y [expr {$target_y / [llength $eco1_targets]}]
puts "eco1: [llength $eco1_targets] register inputs, centred at ([expr {$target_x / 1000.0}], [expr {$target_y / 1000.0}]) um"

# inputs of the new cones
# a register, port or macro output reaches its loads through buffers of the
# layout. each input of a new cone takes, of the root net and its buffered
# copies, the one whose driver is nearest the changed registers. an earlier
# attempt that took the root net alone hung new loads on the core reset
# synchronizer's output flop (SDFHx1, no stronger size), which then missed
# the slew limit after routing
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} { return [list $x $y] }
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    error "eco1: net [$net getName] has no driver"
}

proc buffered_copies {root} {
    set copies [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match "BUFx*" [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend copies [$output getNet]
            lappend pending [$output getNet]
        }
    }
    return $copies
}

proc leaf_net {root} {
    global target_x target_y
    set best ""
    foreach net [buffered_copies $root] {
        lassign [driver_location $net] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return [lindex $best 0]
}

set nets {}
set tie_number 0
foreach entry $eco1_boundary {
    lassign $entry plan_net kind name pin
    switch -- $kind {
        register {
            set iterm [[register_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco1: register $name has no net on $pin"
            }
            set root [$iterm getNet]
        }
        macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco1: macro $name is not in the frozen database" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: macro $name has no net on $pin" }
            set root [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco1: port $name is not in the frozen database" }
            set root [$bterm getNet]
        }
        constant {
            set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set tie [odb::dbInst_create $block $master eco1_tie_$tie_number]
            set root [odb::dbNet_create $block eco1_tie_net_$tie_number]
            [$tie findITerm [expr {$name ? "H" : "L"}]] connect $root
            $tie setLocation $target_x $target_y
            $tie setPlacementStatus PLACED
            puts "eco1: added eco1_tie_$tie_number [$master getName] for constant $name"
            incr tie_number
            dict set nets $plan_net $root
            continue
        }
        default {
            error "eco1: input $plan_net of kind $kind not understood"
        }
    }
    set leaf [leaf_net $root]
    dict set nets $plan_net $leaf
    if {$leaf ne $root} {
        puts "eco1: input $kind $name $pin read on buffered copy [$leaf getName] of [$root getName]"
    }
}

# new cones
set new_cells {}
foreach entry $eco1_cells {
    lassign $entry name master_name connections synthesized
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin plan_net} $connections {
        if {![dict exists $nets $plan_net]} {
            dict set nets $plan_net [odb::dbNet_create $block $plan_net]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: $master_name has no pin $pin" }
        $iterm connect [dict get $nets $plan_net]
    }
    lappend new_cells $inst
}
puts "eco1: [llength $new_cells] cells of the new cones created"

# registers onto the new cones
set old_nets {}
foreach target $eco1_targets {
    lassign $target name pin plan_net
    set inst [register_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: register $name has no pin $pin" }
    if {![dict exists $nets $plan_net]} { error "eco1: net $plan_net of $name/$pin is not in the plan" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        $iterm disconnect
    }
    $iterm connect [dict get $nets $plan_net]
}

# old cones
# a gate whose outputs no longer reach any pin or port is removed, and then
# the gates behind it that this leaves without a load. registers, macros and
# the gates of other cones are never removed
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# nets are held by name, since a net that two removed gates read is
# destroyed with its driver before the second visit
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        if {[llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        continue
    }
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set live 0
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[net_loads [$iterm getNet]] > 0} { set live 1 }
            lappend outputs [[$iterm getNet] getName]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {$live} continue
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach name $outputs {
        set output [$block findNet $name]
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    lappend pending {*}$inputs
}
puts "eco1: [llength $removed] gates of the old cones removed"

# placement of the new cells
# each new cell starts at the changed registers' centre, then moves to the
# mean of the pins it connects: the driver of each input net and the loads
# of its output net. a buffered copy that other logic reads counts by its
# driver alone, so that a wide net does not pull a cell across the block
foreach inst $new_cells {
    $inst setLocation $target_x $target_y
}
for {set pass 0} {$pass < 16} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
                lassign [[$other getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match "eco1_*" [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# placement of new and resized cells
# every start instance is locked, so only the new ones move
proc place_changed {} {
    global before_insts start_insts
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_insts $name]} {
            if {![dict exists $before_insts $name] || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
                incr changed
            }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $start_insts $name] 3]
        }
    }
    check_placement
    return $changed
}

# wires of changed nets
proc remove_changed_wires {} {
    global before_insts before_nets
    set block [ord::get_db_block]
    set changed 0
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set moved [expr {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]}]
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
        if {!$moved} continue
        incr changed
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    return [list $changed $removed]
}

# start instances untouched by repair
# the resizer takes dont_touch as a bar to sizing, moving and buffering a
# cell, so the repairs below change only the new cells and their nets
# spare cells keep the dont_touch that they carry in the base
proc hold_start_cells {state} {
    global start_insts
    set block [ord::get_db_block]
    dict for {name entry} $start_insts {
        if {[string match spare_* $name]} continue
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setDoNotTouch $state }
    }
}

set changed [place_changed]

# slew, capacitance and fanout
# judged at 97% of the slew limit (310 of 320 ps), as in the ECO round. a
# new driver takes the smallest stronger size of its family and threshold
# voltage that clears its net. a start driver is never changed: a BUFx4
# beside it takes the net's new loads instead, and so does a new driver at
# its strongest size. a net over a limit with no new load fails the stage
proc barred {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc stronger_sizes {master} {
    if {![regexp {^(.+)x([0-9]+)[a-z]*(_ASAP7_75t_[A-Z]+)$} $master whole family drive flavor]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}x*${flavor}] {
        set name [get_name $cell]
        if {![regexp "^${family}x(\[0-9\]+)\[a-z\]*${flavor}\$" $name whole size]} continue
        if {$size <= $drive || [barred $name]} continue
        lappend sizes [list $size $name]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -unique $sizes]] {lindex $entry 1}]
}

proc repair_new_limits {} {
    global start_insts frozen_over
    set block [ord::get_db_block]
    set db [ord::get_db]
    set_max_transition 310 [current_design]
    set over {}
    foreach violator [limit_violators -max_slew -max_capacitance -max_fanout] {
        set name [lindex $violator 1]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "eco1: $name over a limit is not a pin" }
        dict lappend over [get_full_name [get_nets -of_objects $pin]] $name
    }
    set sized 0
    set split 0
    dict for {net_name pins} $over {
        set net [get_nets $net_name]
        if {[dict exists $frozen_over $net_name]} {
            puts "eco1: $net_name over a limit in the frozen database, left as it is"
            continue
        }
        if {[llength [limit_violators -max_slew -max_capacitance -max_fanout -net $net]] == 0} continue
        set db_net [sta::sta_to_db_net $net]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} { error "eco1: $net_name over a limit has [llength $drivers] drivers" }
        set cell [get_cells -of_objects $drivers]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![dict exists $start_insts [$inst getName]]} {
            set cleared 0
            foreach size [stronger_sizes $master] {
                replace_cell $cell $size
                if {[llength [limit_violators -max_slew -max_capacitance -max_fanout -net $net]] == 0} {
                    set cleared 1
                    break
                }
            }
            if {$cleared} {
                puts "eco1: $net_name: [$inst getName] $master to [[$inst getMaster] getName]"
                incr sized
                continue
            }
        }
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {![$iterm isOutputSignal] && ![dict exists $start_insts [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0} {
            error "eco1: $net_name is over a limit ([lsort -unique $pins]) and has no new load"
        }
        set number 0
        while {[$block findInst eco1_split_$number] ne "NULL"} { incr number }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco1_split_$number]
        set split_net [odb::dbNet_create $block eco1_split_net_$number]
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm Y] connect $split_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $split_net
        }
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        puts "eco1: $net_name: eco1_split_$number beside [$inst getName] ($master) takes its [llength $loads] new loads"
        incr split
    }
    set_max_transition 320 [current_design]
    puts "eco1: slew, capacitance and fanout: $sized new drivers sized up, $split nets split"
}

# repair
# repair_design stops (RSZ-3006) on a net whose loads include a dont_touch
# pin, so slew and capacitance on the placement estimates are repaired by
# the same step as after routing, which changes only new cells. the timing
# repair runs only when a slack is negative, and a stop of it is logged
# and left to the acceptance
estimate_parasitics -placement
read_parasitics [dict create slow $::env(ERAT_ECO_SPEF) fast $::env(ERAT_ECO_SPEF)]
eco_figures "new cones placed, placement estimates on new nets,"
repair_new_limits
set negative 0
foreach corner {slow fast} {
    foreach side {max min} {
        if {[sta::worst_slack -corner $corner -$side] < 0} { set negative 1 }
    }
}
if {$negative} {
    hold_start_cells 1
    unset_case_analysis [get_ports scan_enable]
    if {[catch {repair_timing_helper} message]} {
        puts "eco1: repair_timing stopped: $message"
    }
    set_case_analysis 0 [get_ports scan_enable]
    hold_start_cells 0
}
eco_figures "after repair, before routing,"

set changed [place_changed]
lassign [remove_changed_wires] rerouted removed_wires
puts "eco1: $changed instances added or resized, $rerouted nets to route again, $removed_wires of their wires removed"
global_route -end_incremental

# routing and fill
# wires cut on their own pin shapes are joined first (wire_joints.tcl)
proc route_and_fill {} {
    join_split_wires
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# extraction
# extract_parasitics rewrites the wires in memory, and the stage may route
# again after it, so the written database is extracted in a session of its
# own
proc extract_and_read {} {
    set script $::env(OBJECTS_DIR)/eco1_extract.tcl
    set channel [open $script w]
    puts $channel [list read_db $::env(RESULTS_DIR)/6_1_fill.odb]
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $channel [list write_spef $::env(RESULTS_DIR)/eco1_end.spef]
    close $channel
    exec {*}$::env(OPENROAD_CMD) -no_splash $script >& $::env(LOG_DIR)/eco1_extract.log
    read_parasitics [dict create slow $::env(RESULTS_DIR)/eco1_end.spef fast $::env(RESULTS_DIR)/eco1_end.spef]
}

route_and_fill
extract_and_read
eco_figures "routed,"

proc new_violations {} {
    global frozen_over
    set count 0
    foreach violator [limit_violators -max_slew -max_capacitance -max_fanout] {
        set pin [get_pins -quiet [lindex $violator 1]]
        if {$pin eq "" || ![dict exists $frozen_over [get_full_name [get_nets -of_objects $pin]]]} { incr count }
    }
    return $count
}

for {set pass 1} {$pass <= 3} {incr pass} {
    if {[new_violations] == 0} break
    remove_fillers
    record_state
    global_route -start_incremental
    repair_new_limits
    set changed [place_changed]
    lassign [remove_changed_wires] rerouted removed_wires
    puts "eco1: pass $pass: $changed instances added or resized, $rerouted nets to route again, $removed_wires of their wires removed"
    global_route -end_incremental
    route_and_fill
    extract_and_read
    eco_figures "after pass $pass,"
}

# changes
# every cell added, removed and resized, and every net routed again, against
# the frozen database
set channel [open $::env(ERAT_ECO1_CHANGES) w]
set counts [dict create added 0 removed 0 resized 0 moved 0 rerouted 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {![dict exists $start_insts $name]} {
        if {[string match "FILLER*" $name] || [string match "*_SPACER*" $master]} continue
        puts $channel "added $name $master [$inst getLocation]"
        dict incr counts added
    } else {
        set start [dict get $start_insts $name]
        if {[lindex $start 0] ne $master} {
            puts $channel "resized $name [lindex $start 0] $master"
            dict incr counts resized
        }
        if {[lrange $start 1 2] ne [$inst getLocation]} {
            puts $channel "moved $name [lrange $start 1 2] [$inst getLocation]"
            dict incr counts moved
        }
    }
}
dict for {name entry} $start_insts {
    if {[$block findInst $name] eq "NULL"} {
        puts $channel "removed $name [lindex $entry 0]"
        dict incr counts removed
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        puts $channel "rerouted $name"
        dict incr counts rerouted
    }
}
close $channel
puts "eco1: against the frozen database: [dict get $counts added] cells added, [dict get $counts removed] removed,\
 [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts rerouted] nets with changed pins"

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
eco_accept
puts "eco1: done"
