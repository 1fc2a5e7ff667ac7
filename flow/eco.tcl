# usage: make eco (run through the flow's "run" target as the variant "eco")
# environment: ERAT_ECO_ODB, ERAT_SDC, ERAT_PARASITICS (optional)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_accept.tcl]
source [file join [file dirname [file normalize [info script]]] wire_joints.tcl]
read_db $::env(ERAT_ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ERAT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# pre-route repairs
# the scan-enable tree, the scan-output port buffers and the ICGx2 fill
# gates are made by the clock-tree stage, whose scan-enable tree has at most
# 24 loads a net. any of them undone on the input
# means that stage did not run, and the round stops, because it must not
# edit clock nets or scan ports on routed wires
set undone 0
set enable_net [[$block findBTerm scan_enable] getNet]
if {[llength [$enable_net getITerms]] > 1} {
    puts "eco: undone before routing: scan_enable drives [llength [$enable_net getITerms]] loads with no port buffer"
    incr undone
} else {
    foreach iterm [$enable_net getITerms] {
        set below [[[$iterm getInst] findITerm Y] getNet]
        if {$below ne "NULL" && [llength [$below getITerms]] > 25} {
            puts "eco: undone before routing: the scan_enable port buffer drives [expr {[llength [$below getITerms]] - 1}] loads with no tree"
            incr undone
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match "SDF*" [$master getName]]} {
            puts "eco: undone before routing: [$bterm getName] driven straight by scan flop [[$iterm getInst] getName]"
            incr undone
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match "u_fill.u_*_gate.u_cell*" [$inst getName]] && [string match "ICGx1_*" [[$inst getMaster] getName]]} {
        puts "eco: undone before routing: fill clock gate [$inst getName] is [[$inst getMaster] getName]"
        incr undone
    }
}
if {$undone > 0} {
    error "eco: $undone pre-route repairs undone on $::env(ERAT_ECO_ODB); run the clock-tree stage again"
}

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

# the SDC sets the port budgets from the mean clock arrival when it is
# read, so it is read again after each SPEF, as sign-off reads it. read
# only before the SPEF, it put the input delay of lookup0_req_data[11] at
# 157.0 ps at FF against 153.4 ps, and FF hold before repair read -6.7 ps
# against -10.3 ps
proc read_parasitics {spef} {
    dict for {corner path} $spef {
        read_spef -corner $corner $path
    }
    uplevel #0 [list source $::env(ERAT_SDC)]
    set_propagated_clock [all_clocks]
}
read_parasitics $spef

# figures
proc eco_figures {label} {
    set line "eco: $label"
    foreach {corner name} {slow SS fast FF} {
        append line [format " %s setup %.1f ps hold %.1f ps," $name \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    append line [format " TNS %.1f ps, %d slew and %d capacitance violations" \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
}

eco_figures before

# starting state
# each instance's master and place, and each net's pins, so that only the
# wires of changed nets are removed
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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# slew, capacitance and fanout on the routed wires
# repair_design judges a net on its own estimate of its wire, and a routed
# wire can be longer: AO22x1 nets of about 44 um read up to 339 ps at SS
# against the 320 ps limit, and a BUFx24 with 76 loads read 322 ps where
# the estimate gave 101 ps. the driver of each net over a limit takes the
# smallest stronger size of its family and threshold voltage that clears
# the net. a driver at its strongest size keeps its nearer half of the
# loads, and a copy beside the farther half takes them
proc barred {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# sizes above the master's drive, weakest first. a size barred from the
# flow is left out unless the master is barred too (the scan flops, which
# the floorplan swaps in)
proc stronger_sizes {master} {
    if {![regexp {^(.+)x([0-9]+)[a-z]*(_ASAP7_75t_[A-Z]+)$} $master whole family drive flavor]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}x*${flavor}] {
        set name [get_name $cell]
        if {![regexp "^${family}x(\[0-9\]+)\[a-z\]*${flavor}\$" $name whole size]} continue
        if {$size <= $drive || ([barred $name] && ![barred $master])} continue
        lappend sizes [list $size $name]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -unique $sizes]] {lindex $entry 1}]
}

# the step judges the routed wires against 97% of the slew limit (310 of
# 320 ps). on the previous build the wires routed again after the round
# took two pins that it had left under the limit to 320.3 and 322.1 ps at
# sign-off. the limit is set back at the end of the step
proc repair_routed_limits {} {
    set block [ord::get_db_block]
    set_max_transition 310 [current_design]
    set over {}
    foreach violator [limit_violators -max_slew -max_capacitance -max_fanout] {
        set name [lindex $violator 1]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "eco: no pin or port $name"
        }
        if {$net eq ""} { error "eco: no net at $name" }
        dict lappend over [get_full_name $net] $name
    }

    set sized 0
    set split 0
    set unfixed 0
    dict for {net_name pins} $over {
        set net [get_nets $net_name]
        set count [llength [lsort -unique $pins]]
        if {[llength [limit_violators -max_slew -max_capacitance -max_fanout -net $net]] == 0} {
            puts "eco: $net_name ($count over) cleared by an earlier change"
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        set reason ""
        set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
        if {[llength $drivers] == 0 && $ports ne ""} {
            set reason "driven by port [get_full_name $ports]"
        } elseif {[llength $drivers] != 1} {
            set reason "[llength $drivers] drivers"
        } elseif {[sta::is_clock $drivers]} {
            set reason "a clock net, left to the clock-tree stage"
        }
        if {$reason ne ""} {
            puts "eco: cannot fix $net_name ($count over, worst [lindex $pins 0]): $reason"
            incr unfixed
            continue
        }

        set cell [get_cells -of_objects $drivers]
        set inst [sta::sta_to_db_inst $cell]
        set driver [sta::sta_to_db_pin $drivers]
        set db_net [sta::sta_to_db_net $net]
        set master [[$inst getMaster] getName]
        set cleared 0
        foreach size [stronger_sizes $master] {
            replace_cell $cell $size
            if {[llength [limit_violators -max_slew -max_capacitance -max_fanout -net $net]] == 0} {
                set cleared 1
                break
            }
        }
        set strongest [[$inst getMaster] getName]
        if {$cleared} {
            puts "eco: $net_name ($count over): [$inst getName] $master to $strongest"
            incr sized
            continue
        }
        if {$strongest ne $master} {
            puts "eco: $net_name ($count over): [$inst getName] $master to $strongest, still over"
            incr sized
        }

        # split
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        set outputs 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { incr outputs }
        }
        if {[[$inst getMaster] getType] ne "CORE"} {
            set reason "driver [$inst getName] ($strongest) is a macro"
        } elseif {[[$inst getMaster] isSequential]} {
            set reason "driver [$inst getName] ($strongest) is a register at its strongest size, and a copy would add a register"
        } elseif {$outputs != 1} {
            set reason "driver [$inst getName] ($strongest) has $outputs outputs"
        } elseif {[llength $loads] < 2} {
            set reason "driver [$inst getName] ($strongest) at its strongest size with [llength $loads] load, nothing to split"
        }
        if {$reason ne ""} {
            puts "eco: cannot fix $net_name ($count over, worst [lindex $pins 0]): $reason"
            incr unfixed
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set ranked {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend ranked [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
        }
        set ranked [lsort -integer -index 1 $ranked]
        set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
        set suffix ""
        set number 0
        while {[$block findInst "[$inst getName]_far$suffix"] ne "NULL" || [$block findNet "[$db_net getName]_far$suffix"] ne "NULL"} {
            set suffix [incr number]
        }
        set copy_name "[$inst getName]_far$suffix"
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set far_net [odb::dbNet_create $block "[$db_net getName]_far$suffix"]
        [$copy findITerm [[$driver getMTerm] getName]] connect $far_net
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
        puts "eco: $net_name ($count over): [$inst getName] ($strongest) keeps [expr {[llength $ranked] - [llength $far]}] loads and $copy_name takes [llength $far] on [$far_net getName]"
        incr split
    }
    puts "eco: slew, capacitance and fanout on the routed wires: $sized drivers sized up, $split nets split, $unfixed nets cannot be fixed"
    set_max_transition 320 [current_design]
}
repair_routed_limits

# repair
# the nets changed above and the new nets of the repairs are timed on
# placement estimates, and every other net on its extracted wire. read_spef
# warns once for each load that a split moved (STA-1651), because the SPEF
# still names it on its old net
estimate_parasitics -placement
read_parasitics $spef
repair_design -verbose

# scan_enable is free for the timing repair, so the shift paths from each
# flop to the next one's scan input are held on extracted wires too. the
# shift mode times them at sign-off, and the flow has no second mode
unset_case_analysis [get_ports scan_enable]
repair_timing_helper
set_case_analysis 0 [get_ports scan_enable]
eco_figures "after repair, before routing,"

# placement of new and resized cells
# unchanged cells are locked, so only the new and resized ones move
proc place_changed {} {
    global before_insts
    set block [ord::get_db_block]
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
    return $changed
}

# wires of changed nets
# every changed net is counted, with or without a wire: the timing repair
# removes the wires of the nets it changes itself (158 of them on the build
# of commit 5b0a5fd, which this count then read as 0)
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

set changed [place_changed]
lassign [remove_changed_wires] rerouted removed
puts "eco: $changed instances added or resized, $rerouted nets to route again, $removed of their wires removed by this step"

# wires cleared after a failed attempt
# a detailed route that stops with DRT-1231 leaves the names of the pins
# without an access point. the next attempt, in a session of its own from
# the same routed database, also removes the wires of those pins' nets; the
# third removes every signal wire but the clock nets' and keeps the
# global-route guides, so that the detailed route builds all of them again.
# this is the fallback for a stop that the joining of cut wires before the
# route (see routing and fill) does not prevent
if {[info exists ::env(ERAT_ECO_CLEAR)] && [file exists $::env(ERAT_ECO_CLEAR)]} {
    set channel [open $::env(ERAT_ECO_CLEAR)]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    set cleared 0
    if {$names eq "all"} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "eco: every signal wire but the clock nets' removed, $cleared nets, after a failed attempt"
    } else {
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of the failed attempt's pins is not in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "eco: wires of $cleared nets of the failed attempt's pins removed ([join $names { }])"
    }
}

global_route -end_incremental

# routing and fill
# on the rerun of commit 8f55807 detailed route stopped ten minutes in with
# DRT-1231 on the SE pin of u_state.gen_set[193].tree[4], a flop 32 um or
# more from every resized cell, on a net whose pins the round had not
# changed, though pin access had found a point for every pin. a second
# detailed_route in the same session, after that net's wire was removed,
# ran to its 64th iteration and left 300 violations across the block, on
# nets it had not been given. the round now fails, writes the database as
# the failed route leaves it and the nets of the named pins, and make runs
# the round again in a new session (see the wires cleared above)
#
# the stop comes from a wire cut by an earlier route on its own pin's M2
# bar. scan_enable_tree_0_279_net was cut at x = 140.790 um on the SE bar
# of u_bank0.gen_pair[1].u_compare.candidate[19], whose access points
# start at 140.805 um, and the third iteration, whose workers have an edge
# on that gcell line, stopped there. such cuts are joined before each route
# (wire_joints.tcl), which leaves the metal as it was
proc route_and_fill {} {
    set block [ord::get_db_block]
    join_split_wires
    # the route's messages are held and printed after it, because the error
    # that ends it names its pins only in the message, not in the Tcl error
    utl::redirectStringBegin
    set route_failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1} message]
    set route_output [utl::redirectStringEnd]
    puts -nonewline $route_output
    if {$route_failed} {
        write_db $::env(RESULTS_DIR)/eco_route_failed.odb
        set failed_nets {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_output] {
            # the database keeps the escaped name that the message prints
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                puts "eco: pin $pin of the route error is not in the database"
                continue
            }
            lappend failed_nets [[$iterm getNet] getName]
        }
        if {[llength $failed_nets]} {
            set channel [open $::env(RESULTS_DIR)/eco_failed_nets.txt w]
            puts $channel [join [lsort -unique $failed_nets] "\n"]
            close $channel
            puts "eco: nets of the pins without access: [lsort -unique $failed_nets]"
        }
        error "eco: detailed route failed ($message); the database is in eco_route_failed.odb"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# extraction
# extract_parasitics rewrites the wires in memory (see the parasitics
# above), and the round may route again after it, so the written database
# is extracted in a session of its own
proc extract_and_read {} {
    set script $::env(OBJECTS_DIR)/eco_extract.tcl
    set channel [open $script w]
    puts $channel [list read_db $::env(RESULTS_DIR)/6_1_fill.odb]
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $channel [list write_spef $::env(RESULTS_DIR)/eco_end.spef]
    close $channel
    exec {*}$::env(OPENROAD_CMD) -no_splash $script >& $::env(LOG_DIR)/eco_extract.log
    read_parasitics [dict create slow $::env(RESULTS_DIR)/eco_end.spef fast $::env(RESULTS_DIR)/eco_end.spef]
}

route_and_fill
extract_and_read
eco_figures after

# slew, capacitance and fanout after the route
# the routed wires can differ from those that the step above was judged
# on: a full clear of the signal wires routed clean and left 7 pins over
# the 320 ps slew limit, worst 323.6 ps. each pass repairs on the round's
# own extraction, routes the changed nets again and extracts again. after
# a full clear that left 10 pins over, the pass changed 4 instances and 9
# nets, and its detailed route, the second of the session, began at 187
# violations and ended with none after 5 iterations in 7.8 minutes
for {set pass 1} {$pass <= 2} {incr pass} {
    if {[llength [limit_violators -max_slew -max_capacitance -max_fanout]] == 0} break
    remove_fillers
    record_state
    global_route -start_incremental
    repair_routed_limits
    set changed [place_changed]
    lassign [remove_changed_wires] rerouted removed
    puts "eco: pass $pass: $changed instances added or resized, $rerouted nets to route again, $removed of their wires removed by this step"
    global_route -end_incremental
    route_and_fill
    extract_and_read
    eco_figures "after pass $pass,"
}

# the SDC is written after the last read, so that the final report times
# the ports against the reference register that sign-off picks. the
# layout's own SDC names u_port1.stage_page[2][25]$_DFF_P_/CLK, picked
# before routing, whose clock arrives 14.5 ps after the mean at FF on the
# routed wires (180.0 against 165.5 ps)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

eco_accept
puts "eco: done"
