# usage: ERAT_DESIGN=netlist.v|database.odb openroad -exit -no_init -threads 2 slvt_share.tcl

set target 35.0

proc fail {message} {
    puts "slvt_share: FAIL $message"
    exit 1
}

if {![info exists ::env(ERAT_DESIGN)]} { fail "ERAT_DESIGN names no netlist or database" }
set design $::env(ERAT_DESIGN)
if {![file readable $design]} { fail "cannot read $design" }

# design
set root [file normalize [file join [file dirname [info script]] ../..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/asap7_7m"}]
set kit [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
if {[file extension $design] eq ".odb"} {
    if {[catch {read_db $design} message]} { fail "read_db: $message" }
} else {
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
    lappend lefs $kit/lef/fakeram7_256x256.lef $kit/lef/fakeram_256x64.lef
    foreach lef $lefs {
        if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
    }
    if {[catch {read_verilog $design; link_design erat} message]} { fail "reading $design: $message" }
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $design" }

# count by threshold voltage
# Fill, taps and decap cells are physical only and are left out of the count,
# and so are the unused spare cells and their ties. A spare that an ECO has
# wired counts as logic.
proc unused_spare {inst} {
    set name [$inst getName]
    if {[string match spare_tie_* $name]} { return 1 }
    if {![string match spare_* $name]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

set cells 0
set slvt 0
set physical 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[unused_spare $inst]} {
        incr spares
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavor]} {
        fail "cell [$inst getName] has master $name of no known threshold voltage"
    }
    incr cells
    if {$flavor eq "SL"} { incr slvt }
}
if {$cells == 0} { fail "no standard cells in $design" }

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $target ? "PASS" : "FAIL"}]
puts [format "slvt_share: %s %.1f%% SLVT (%d of %d standard cells, %d fill, tap and decap cells and %d unused spares and ties not counted), target at most %.0f%%" \
    $verdict $share $slvt $cells $physical $spares $target]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
