# wires cut on their own pin shape, built on the SE pin's M2 bar of SDFHx1
# usage: ERAT_TECH_LEF=... ERAT_CELL_LEF=... openroad -exit -no_init tests/cases/wire_joints.tcl

source [file join [file dirname [file normalize [info script]]] .. .. flow wire_joints.tcl]
read_lef $::env(ERAT_TECH_LEF)
read_lef $::env(ERAT_CELL_LEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip wire_joints]
$block setDieArea [odb::new_Rect 0 0 20000 5000]
$block setMinRoutingLayer 2
set master [$db findMaster SDFHx1_ASAP7_75t_L]
set m2 [$tech findLayer M2]
set via [$tech findVia VIA23]

set failures 0
proc expect {label value wanted} {
    global failures
    if {$value == $wanted} {
        puts "wire_joints_case: $label $value"
    } else {
        puts "wire_joints_case: FAIL $label $value, wanted $wanted"
        incr failures
    }
}

# one flop a case, its SE pin alone on a net of its own
proc flop {name x} {
    global block master
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient R0
    $inst setLocation $x 270
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_se]
    [$inst findITerm SE] connect $net
    foreach geometry [[$inst findITerm SE] getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M2"} { set bar [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
    }
    return [list $net $bar]
}

# segments {x0 ext0 x1 ext1} along the bar's centre line, ext -1 for the
# default, and a via up at viax when it is given
proc wire {net y segments {viax ""}} {
    global m2 via
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach {x0 e0 x1 e1} $segments {
        $encoder newPath $m2 ROUTED
        if {$e0 < 0} { $encoder addPoint $x0 $y } else { $encoder addPoint $x0 $y $e0 }
        if {$e1 < 0} { $encoder addPoint $x1 $y } else { $encoder addPoint $x1 $y $e1 }
    }
    if {$viax ne ""} {
        $encoder newPath $m2 ROUTED
        $encoder addPoint $viax $y
        $encoder addTechVia $via
    }
    $encoder end
}

# cut on the bar with no extension: joined
lassign [flop cut 1080] cut bar
set y [expr {([lindex $bar 1] + [lindex $bar 3]) / 2}]
set point [expr {[lindex $bar 0] + 20}]
set far [expr {[lindex $bar 0] + 200}]
wire $cut $y [list [expr {[lindex $bar 0] - 300}] 0 $point -1 $point 0 $far 0] $far

# the same cut with a via standing on the point: found, left
lassign [flop via 4320] held bar
set point [expr {[lindex $bar 0] + 20}]
wire $held $y [list [expr {[lindex $bar 0] - 300}] 0 $point -1 $point 0 [expr {$point + 200}] 0] $point

# a cut with the default extension on both sides: not a point
lassign [flop extended 7560] extended bar
set point [expr {[lindex $bar 0] + 20}]
wire $extended $y [list [expr {[lindex $bar 0] - 300}] 0 $point -1 $point -1 [expr {$point + 200}] 0]

# a cut off the bar: not a point
lassign [flop outside 10800] outside bar
set point [expr {[lindex $bar 0] - 100}]
wire $outside $y [list [expr {[lindex $bar 0] - 300}] 0 $point -1 $point 0 [expr {[lindex $bar 0] + 200}] 0]

set before [wire_paths [$cut getWire]]
expect "points found" [join_split_wires -report] 2
expect "points left" [join_split_wires] 1
expect "points found after joining" [join_split_wires -report] 1

# the joined wire is one segment over exactly the metal of the two
lassign [lindex $before 0 3] first
set after [wire_paths [$cut getWire]]
expect "paths of the joined wire" [llength $after] 2
set joined [path_segment [lindex $after 0]]
expect "joined segment" $joined [list [lindex $first 1] $y 0 $far $y 0]
set width [$m2 getWidth]
lassign [segment_box [path_segment [lindex $before 0]] $width] ax0 ay0 ax1 ay1
lassign [segment_box [path_segment [lindex $before 1]] $width] bx0 by0 bx1 by1
expect "metal kept" [segment_box $joined $width] [list [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] $ay1]
expect "wire of the held pin kept" [llength [wire_paths [$held getWire]]] 3

if {$failures > 0} {
    error "wire_joints_case: $failures failures"
}
puts "wire_joints_case: every case as expected"
