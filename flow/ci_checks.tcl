# usage: make ci-flow (run through the flow's "run" target, which sets the
# libraries, corners and results folder)
# environment: ERAT_SDC

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "ci_checks: FAIL $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# constraints
# every name in the SDC must match an object: OpenSTA only warns
utl::teeStringBegin
read_sdc $::env(ERAT_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects|matched no)} $line]} { fail "SDC: $line" }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# endpoints that only an asynchronous input reaches (the reset
# synchronizers' first stages) count as constrained when a set_max_delay
# times them, since the input has no clock to start from
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
# the spare flops' clock pins are tied low and are the only unclocked
# register pins allowed; each must be listed by name
set listing ""
set unclocked_count 0
set spare_clocks 0
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count kind]} {
        set listing $kind
        if {[string match "unclocked register/latch pin*" $kind]} {
            set unclocked_count $count
            continue
        }
        if {$kind ni {"unconstrained endpoint" "unconstrained endpoints"}} { fail "check_setup: $line" }
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name] && [string match unclocked* $listing]} {
        if {[regexp {^spare_\d+_flop_\d+/CLK$} $name]} {
            incr spare_clocks
        } else {
            fail "check_setup: unclocked register pin $name"
        }
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name] && [string match unconstrained* $listing]} {
        set timed 0
        foreach end [find_timing_paths -path_delay max -to [get_pins [string map {[ \\[ ] \\]} $name]]] {
            if {[$end is_path_delay]} { set timed 1 }
        }
        if {!$timed} { fail "check_setup: unconstrained endpoint $name" }
        continue
    }
    if {[regexp -nocase {loop|no clock|unclocked|multiple clocks} $line]} { fail "check_setup: $line" }
}
if {$spare_clocks != $unclocked_count} {
    fail "check_setup: $unclocked_count unclocked register pins reported, $spare_clocks of them listed as spare flops' clocks"
}
puts "ci_checks: $spare_clocks unclocked register pins, all spare flops' clocks"
utl::teeStringBegin
report_checks -unconstrained -path_delay max -group_path_count 5
set unconstrained_log [utl::teeStringEnd]
if {[regexp {\(unconstrained\)|unconstrained path} $unconstrained_log]} { fail "report_checks shows unconstrained paths" }

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro [$inst getName] is [$inst getPlacementStatus]" }
    foreach other $macros {
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} { fail "no macros" }
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }

# supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$open < 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
            incr open
        }
    }
}
if {$open > 5} { fail "[expr {$open - 5}] more supply pins without a net" }
# the grid's connectivity is checked by ci_grid.tcl, one session for each net

if {$failures} {
    puts "ci_checks: FAIL ($failures)"
} else {
    puts "ci_checks: PASS"
}
