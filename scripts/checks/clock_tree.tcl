# usage: ERAT_ODB=4_cts.odb|5_1_grt.odb|6_final.odb [ERAT_SDC=constraints/erat_func.sdc] [ERAT_SPEF=6_final.spef]
#        [ERAT_CLOCK_ESTIMATE=global_routing] [ERAT_CLOCK_VERDICT=none] [ERAT_CLOCK_BUFFERS="name ..."]
#        [ERAT_WORK=folder] openroad -exit -no_init -threads 2 clock_tree.tcl

# targets in ps: skew at each corner, insertion delay at slow and at fast
set targets {
    core_clk   {skew 59 slow 300 fast 210}
    fabric_clk {skew 83 slow 300 fast 210}
}

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

set root [file normalize [file join [file dirname [info script]] ../..]]
if {![info exists ::env(ERAT_ODB)]} { fail "ERAT_ODB names no database" }
set database $::env(ERAT_ODB)
set sdc [expr {[info exists ::env(ERAT_SDC)] ? $::env(ERAT_SDC) : "$root/constraints/erat_func.sdc"}]
foreach path [list $database $sdc] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Each corner is timed in a session of its own, with only its libraries,
# because several corners in one session mix their clock arrivals.
if {![info exists ::env(ERAT_CLOCK_CORNER)]} {
    set figures [dict create]
    foreach corner {slow fast} {
        set ::env(ERAT_CLOCK_CORNER) $corner
        if {[catch {exec openroad -exit -no_init -threads 2 [info script] 2>@1} output]} {
            if {[regexp -line {^clock_tree: FAIL (.*)$} $output -> reason]} { fail "at the $corner corner, $reason" }
            puts [join [lrange [split $output "\n"] end-20 end] "\n"]
            fail "the $corner corner session failed"
        }
        foreach line [split $output "\n"] {
            if {[regexp {^clock_tree_figures (\S+) (\S+) (.*)$} $line -> clock seen values]} {
                dict set figures $clock $seen $values
            } elseif {[regexp {^clock_tree: } $line]} {
                puts $line
            }
        }
    }

    set misses {}
    set summary {}
    dict for {clock target} $targets {
        foreach corner {slow fast} {
            if {![dict exists $figures $clock $corner]} { fail "no figures for $clock at the $corner corner" }
            set values [dict get $figures $clock $corner]
            set skew [dict get $values skew]
            set insertion [dict get $values insertion]
            lappend summary [format "%s %s skew %.0f/%d insertion %.0f/%d" $clock $corner \
                $skew [dict get $target skew] $insertion [dict get $target $corner]]
            if {$skew > [dict get $target skew]} { lappend misses "$clock skew at $corner" }
            if {$insertion > [dict get $target $corner]} { lappend misses "$clock insertion at $corner" }
        }
    }
    if {[info exists ::env(ERAT_CLOCK_VERDICT)] && $::env(ERAT_CLOCK_VERDICT) eq "none"} {
        puts "clock_tree: REPORT [join $summary {; }] ps, figure/target, no verdict"
        exit 0
    }
    set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
    set detail [expr {[llength $misses] ? " (over: [join $misses {, }])" : ""}]
    puts "clock_tree: $verdict [join $summary {; }] ps, figure/target$detail"
    exit [expr {[llength $misses] ? 1 : 0}]
}

# one corner
source [file join [file dirname [info script]] clock_session.tcl]

# arrivals at every register and macro clock pin
dict for {clock target} $targets {
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} { fail "the SDC has no clock $clock" }
    set port_net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] isBlock] || [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
    }
    set sinks [all_registers -clock $clock_object -clock_pins]
    if {[llength $sinks] == 0} { fail "$clock reaches no register" }
    if {[llength $sinks] > 16 && $direct > 16} { fail "$clock drives $direct sinks straight from its port: no tree is built" }

    set early ""
    set late ""
    set sum 0.0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { fail "no arrival at [get_full_name $pin]" }
        set sum [expr {$sum + $arrival}]
        if {$early eq "" || $arrival < [lindex $early 0]} { set early [list $arrival [get_full_name $pin]] }
        if {$late eq "" || $arrival > [lindex $late 0]} { set late [list $arrival [get_full_name $pin]] }
    }
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    puts [format "clock_tree: %s at %s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), earliest %s, latest %s" \
        $clock $corner [llength $sinks] [lindex $early 0] [lindex $late 0] [expr {$sum / [llength $sinks]}] \
        [lindex $early 1] [lindex $late 1]]
    puts [format "clock_tree_figures %s %s skew %.2f insertion %.2f" $clock $corner $skew [lindex $late 0]]
}

# named clock buffers
if {[info exists ::env(ERAT_CLOCK_BUFFERS)]} {
    foreach name $::env(ERAT_CLOCK_BUFFERS) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "no buffer $name" }
        set input [get_property [get_pins $name/A] arrival_max_rise]
        set output [get_property [get_pins $name/Y] arrival_max_rise]
        if {![string is double -strict $input] || ![string is double -strict $output]} { fail "no arrival at $name" }
        puts [format "clock_tree: %s (%s) at %s: input %.1f ps, output %.1f ps" \
            $name [[$inst getMaster] getName] $corner $input $output]
    }
}
