# usage: ERAT_ODB=in.odb ERAT_CASE_OUT=out.odb openroad -exit -no_init reserved_shape.tcl
# Routes one signal net from M6 up to M7 and along reserved track n = 300,
# which layer_use must report.

read_db $::env(ERAT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

set via ""
foreach candidate [$tech getVias] {
    if {[$candidate getBottomLayer] eq $m6 && [$candidate getTopLayer] eq $m7} {
        set via $candidate
        break
    }
}
if {$via eq ""} { error "reserved_shape: no M6 to M7 via" }

set net [odb::dbNet_create $block reserved_track_intruder]
set x [expr {round((0.016 + 0.064 * 300) * $unit)}]
set y1 [expr {round((0.016 + 0.064 * 1000) * $unit)}]
set y2 [expr {$y1 + round(20 * $unit)}]

set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {$x - round(2 * $unit)}] $y1
$encoder addPoint $x $y1
$encoder addTechVia $via
$encoder addPoint $x $y2
$encoder end

write_db $::env(ERAT_CASE_OUT)
puts "reserved_shape: [$net getName] on M7 at x = [expr {double($x) / $unit}] um, n = 300"
