# usage: ERAT_ODB=6_final.odb ERAT_SPEF=6_final.spef ERAT_CLOCK_PLAN=plan.txt [DONT_USE_CELLS=...]
#        openroad -exit -no_init -threads 2 flow/clock_balance.tcl

proc fail {message} {
    puts "clock_balance: FAIL $message"
    if {[info exists ::peer]} { catch {exec kill {*}[pid $::peer]} }
    exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {ERAT_ODB ERAT_SPEF ERAT_CLOCK_PLAN} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(ERAT_ODB)
set sdc [expr {[info exists ::env(ERAT_SDC)] ? $::env(ERAT_SDC) : "$root/constraints/erat_func.sdc"}]

# targets and aim
# the targets are the clock check's own. the round stops once skew and
# insertion are 7 ps inside them at SS and at FF, or after eight changes,
# since each change moves wires that the next reading must confirm
set channel [open $root/scripts/checks/clock_tree.tcl]
set text [read $channel]
close $channel
if {![regexp {\n\s*core_clk\s+\{([^\}]*)\}} $text -> targets]
    || ![dict exists $targets skew] || ![dict exists $targets slow] || ![dict exists $targets fast]} {
    fail "no targets for core_clk in the clock check"
}
set aim 7.0
set changes_max 8

# corners
# the plan is led from a session at SS. a second run of this script, at FF,
# loads the same layout and answers over a pipe, since one session holding
# both corners' libraries mixes their delays
set answering [info exists ::env(ERAT_CLOCK_ANSWER)]
if {!$answering} {
    set ::env(ERAT_CLOCK_CORNER) fast
    set ::env(ERAT_CLOCK_ANSWER) 1
    if {[catch {open "|openroad -exit -no_init -threads 2 [info script] 2>@stderr" r+} peer]} {
        fail "cannot start the FF session: $peer"
    }
    fconfigure $peer -buffering line
    unset ::env(ERAT_CLOCK_ANSWER)
}
set ::env(ERAT_CLOCK_CORNER) [expr {$answering ? "fast" : "slow"}]
source $root/scripts/checks/clock_session.tcl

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
    return [list [lindex $early 0] [get_full_name [lindex $early 1]] [lindex $late 0] [get_full_name [lindex $late 1]] $slew]
}

# FF session
# it sizes buffers as told and prints its spread, until the pipe closes
if {$answering} {
    while {[gets stdin request] >= 0} {
        switch -- [lindex $request 0] {
            size {
                lassign $request - name master
                if {[catch {replace_cell [get_cells $name] $master} message]} { fail "replace_cell $name $master: $message" }
            }
            spread {
                puts [list clock_balance_fast {*}[spread]]
                flush stdout
            }
            default { fail "unknown request $request" }
        }
    }
    exit 0
}

proc tell {request} {
    global peer
    puts $peer $request
}
proc answer {} {
    global peer
    while {[gets $peer line] >= 0} {
        if {[string match "clock_balance_fast *" $line]} { return [lrange $line 1 end] }
        puts $line
    }
    if {[catch {close $peer} message]} { fail "the FF session stopped: $message" }
    fail "the FF session stopped"
}
tell spread

# margins of a reading at both corners, worst first
proc margins {slow fast} {
    global targets
    lassign $slow slow_early - slow_late
    lassign $fast fast_early - fast_late
    return [lsort -real -index 0 [list \
        [list [expr {[dict get $targets skew] - ($slow_late - $slow_early)}] "skew at SS"] \
        [list [expr {[dict get $targets skew] - ($fast_late - $fast_early)}] "skew at FF"] \
        [list [expr {[dict get $targets slow] - $slow_late}] "insertion at SS"] \
        [list [expr {[dict get $targets fast] - $fast_late}] "insertion at FF"]]]
}

# the first of the sorted margins that moves by more than 0.2 ps decides
proc gain {from to} {
    foreach old $from new $to {
        set difference [expr {[lindex $new 0] - [lindex $old 0]}]
        if {abs($difference) > 0.2} { return $difference }
    }
    return 0.0
}

# named clock buffers from a sink up to the port
proc branch {name} {
    global sink_pins
    set buffers {}
    set iterm [sta::sta_to_db_pin [dict get $sink_pins $name]]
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
set sink_pins {}
foreach pin $sinks {
    dict set sink_pins [get_full_name $pin] $pin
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

# start
set slow [spread]
set fast [answer]
set start_slow $slow
set start_fast $fast
set slow_bound [lindex $slow 4]
set fast_bound [lindex $fast 4]
set margins [margins $slow $fast]
foreach corner {SS FF} figures [list $slow $fast] {
    lassign $figures early early_pin late late_pin slew
    puts [format "clock_balance: core_clk at %s before: %d sinks, skew %.1f ps, insertion %.1f to %.1f ps, earliest %s, latest %s, worst clock-pin slew %.1f ps" \
        $corner [llength $sinks] [expr {$late - $early}] $early $late $early_pin $late_pin $slew]
}
puts [format "clock_balance: worst margin %.1f ps (%s), aim %.1f ps inside skew %s ps and insertion %s / %s ps at SS / FF" \
    {*}[lindex $margins 0] $aim [dict get $targets skew] [dict get $targets slow] [dict get $targets fast]]

# plan
# each step tries every other size of every named clock buffer between the
# port and the earliest and the latest sink, at SS and at FF. a size is
# taken only if the worst of the four margins (skew and insertion at each
# corner) does not fall, the lowest margin that moves by more than 0.2 ps
# rises by 0.5 ps or more, and the worst clock-pin slew rises at neither
# corner. the best sorted margins win, and of sizes within 0.2 ps of them
# the one nearest the buffer's own drive is kept
set plan {}
while {[lindex $margins 0 0] < $aim && [llength $plan] < $changes_max} {
    set tried {}
    set best {}
    foreach {side corner sink} [list early SS [lindex $slow 1] late SS [lindex $slow 3] early FF [lindex $fast 1] late FF [lindex $fast 3]] {
        foreach name [branch $sink] {
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            foreach size [sizes $master] {
                tell "size $name $size"
                tell spread
                replace_cell $cell $size
                set new_slow [spread]
                set new_fast [answer]
                set new_margins [margins $new_slow $new_fast]
                if {[lindex $new_slow 4] > $slow_bound || [lindex $new_fast 4] > $fast_bound
                    || [lindex $new_margins 0 0] < [lindex $margins 0 0] || [gain $margins $new_margins] < 0.5} continue
                set distance [expr {abs([drive $size] - [drive $master])}]
                set edge [expr {$best eq "" ? 1.0 : [gain [dict get $best margins] $new_margins]}]
                if {$edge > 0 || ($edge == 0 && $distance < [dict get $best distance])} {
                    set best [dict create name $name master $master size $size side $side corner $corner sink $sink \
                        distance $distance margins $new_margins slow $new_slow fast $new_fast]
                }
            }
            tell "size $name $master"
            replace_cell $cell $master
        }
    }
    if {$best eq ""} {
        puts [format "clock_balance: no size of a buffer above the earliest or latest sink at SS or FF raises the margins from %.1f ps (%s)" \
            {*}[lindex $margins 0]]
        break
    }

    lassign [dict values $best] name master size side corner sink - new_margins new_slow new_fast
    tell "size $name $size"
    replace_cell [get_cells $name] $size
    set place [expr {[fits $name $size] ? "in place" : "to be legalized"}]
    set arrival [lindex [expr {$corner eq "SS" ? $slow : $fast}] [expr {$side eq "early" ? 0 : 2}]]
    puts [format "clock_balance: %s %s to %s (the %s sink's branch at %s, at %s %.1f ps; %s): SS skew %.1f to %.1f ps, insertion %.1f to %.1f ps; FF skew %.1f to %.1f ps, insertion %.1f to %.1f ps; worst margin %.1f to %.1f ps (%s)" \
        $name $master $size [dict get {early earliest late latest} $side] $corner $sink $arrival $place \
        [expr {[lindex $slow 2] - [lindex $slow 0]}] [expr {[lindex $new_slow 2] - [lindex $new_slow 0]}] [lindex $new_slow 0] [lindex $new_slow 2] \
        [expr {[lindex $fast 2] - [lindex $fast 0]}] [expr {[lindex $new_fast 2] - [lindex $new_fast 0]}] [lindex $new_fast 0] [lindex $new_fast 2] \
        [lindex $margins 0 0] {*}[lindex $new_margins 0]]
    lappend plan [list $name $master $size $side $sink]
    set margins $new_margins
    set slow $new_slow
    set fast $new_fast
}

foreach corner {SS FF} start [list $start_slow $start_fast] figures [list $slow $fast] {
    lassign $figures early early_pin late late_pin
    puts [format "clock_balance: core_clk at %s planned: skew %.1f ps (from %.1f), insertion %.1f to %.1f ps, earliest %s, latest %s" \
        $corner [expr {$late - $early}] [expr {[lindex $start 2] - [lindex $start 0]}] $early $late $early_pin $late_pin]
}
puts [format "clock_balance: worst margin %.1f ps (%s), %d buffers changed" {*}[lindex $margins 0] [llength $plan]]

close $peer write
if {[catch {close $peer} message]} { fail "the FF session ended badly: $message" }
set channel [open $::env(ERAT_CLOCK_PLAN) w]
foreach entry $plan {
    puts $channel [join $entry " "]
}
close $channel
