# usage: ERAT_ODB=6_final.odb ERAT_SPEF=6_final.spef ERAT_CLOCK_PLAN=plan.txt [DONT_USE_CELLS=...]
#        openroad -exit -no_init -threads 2 flow/clock_balance.tcl

proc fail {message} {
    puts "clock_balance: FAIL $message"
    exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {ERAT_ODB ERAT_SPEF ERAT_CLOCK_PLAN} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(ERAT_ODB)
set sdc [expr {[info exists ::env(ERAT_SDC)] ? $::env(ERAT_SDC) : "$root/constraints/erat_func.sdc"}]
set ::env(ERAT_CLOCK_CORNER) slow
source $root/scripts/checks/clock_session.tcl

# aim
# the plan is judged on the routed wires' SPEF with the changed cells in
# place, and the nets of those cells are routed again after it. the round
# stops once the skew at SS is 7 ps inside the 59 ps target, or after eight
# changes, since each change moves wires that the next reading must confirm
set limit 59.0
set aim 52.0
set changes_max 8

set sinks [all_registers -clock [get_clocks core_clk] -clock_pins]
if {[llength $sinks] == 0} { fail "core_clk reaches no register" }

proc spread {} {
    global sinks
    set early {}
    set late {}
    set slew 0.0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { fail "no arrival at [get_full_name $pin]" }
        if {$early eq "" || $arrival < [lindex $early 0]} { set early [list $arrival $pin] }
        if {$late eq "" || $arrival > [lindex $late 0]} { set late [list $arrival $pin] }
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1] $slew]
}

# named clock buffers from a sink up to the port
proc branch {pin} {
    set buffers {}
    set iterm [sta::sta_to_db_pin $pin]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
        }
        set iterm NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
        }
    }
    return $buffers
}

# buffers of the same threshold voltage that the flow may use
proc barred {master} {
    if {![info exists ::env(DONT_USE_CELLS)]} { return 0 }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}
proc drive {master} {
    regexp {^BUFx([0-9]+)} $master -> size
    return $size
}
proc sizes {master} {
    if {![regexp {^BUFx[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $master -> flavor]} { return {} }
    set found {}
    foreach cell [get_lib_cells -quiet */BUFx*$flavor] {
        set name [get_name $cell]
        if {$name ne $master && ![barred $name]} { lappend found $name }
    }
    return [lsort -unique $found]
}

# free room in the row, fill cells aside
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
proc fits {name master} {
    global block rows
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set x0 [$box xMin]
    set x1 [expr {$x0 + $width}]
    if {$x1 > [[$block getCoreArea] xMax]} { return 0 }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry left right other
        if {$other ne $name && $left < $x1 && $right > $x0} { return 0 }
    }
    return 1
}

# plan
# each step tries every other size of every named clock buffer between the
# port and the earliest sink, and between the port and the latest sink, and
# keeps the size that gives the lowest skew without raising the worst
# clock-pin slew of the tree. of sizes within 0.2 ps of the best, the one
# nearest the buffer's own drive is kept
lassign [spread] early early_pin late late_pin slew_bound
set start_skew [expr {$late - $early}]
puts [format "clock_balance: core_clk at SS before: %d sinks, skew %.1f ps, insertion %.1f to %.1f ps, earliest %s, latest %s, worst clock-pin slew %.1f ps" \
    [llength $sinks] $start_skew $early $late [get_full_name $early_pin] [get_full_name $late_pin] $slew_bound]

set plan {}
set skew $start_skew
while {$skew > $aim && [llength $plan] < $changes_max} {
    set tried {}
    set best {}
    foreach {side pin} [list early $early_pin late $late_pin] {
        foreach name [branch $pin] {
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            foreach size [sizes $master] {
                replace_cell $cell $size
                lassign [spread] new_early - new_late - new_slew
                set new_skew [expr {$new_late - $new_early}]
                set distance [expr {abs([drive $size] - [drive $master])}]
                if {$new_slew <= $slew_bound && $new_skew < $skew - 0.5
                    && ($best eq "" || $new_skew < [lindex $best 0] - 0.2
                        || ($new_skew <= [lindex $best 0] + 0.2 && $distance < [lindex $best 5]))} {
                    set best [list $new_skew $name $master $size $side $distance $new_early $new_late $new_slew]
                }
            }
            replace_cell $cell $master
        }
    }
    if {$best eq ""} {
        puts [format "clock_balance: no size of a buffer above %s or %s lowers the skew of %.1f ps" \
            [get_full_name $early_pin] [get_full_name $late_pin] $skew]
        break
    }
    lassign $best new_skew name master size side
    replace_cell [get_cells $name] $size
    set reason [dict get {early "the earliest sink's branch, delayed" late "the latest sink's branch, sped up"} $side]
    set sink [get_full_name [expr {$side eq "early" ? $early_pin : $late_pin}]]
    set place [expr {[fits $name $size] ? "in place" : "to be legalized"}]
    lassign [spread] new_early new_early_pin new_late new_late_pin
    puts [format "clock_balance: %s %s to %s (%s, at %s %.1f ps; %s): skew %.1f to %.1f ps, insertion %.1f to %.1f ps" \
        $name $master $size $reason $sink [expr {$side eq "early" ? $early : $late}] $place $skew $new_skew $new_early $new_late]
    lappend plan [list $name $master $size $side $sink]
    set skew $new_skew
    set early $new_early
    set early_pin $new_early_pin
    set late $new_late
    set late_pin $new_late_pin
}

puts [format "clock_balance: core_clk at SS planned: skew %.1f ps (from %.1f), insertion %.1f to %.1f ps, earliest %s, latest %s, %d buffers changed" \
    $skew $start_skew $early $late [get_full_name $early_pin] [get_full_name $late_pin] [llength $plan]]
set channel [open $::env(ERAT_CLOCK_PLAN) w]
foreach entry $plan {
    puts $channel [join $entry " "]
}
close $channel
