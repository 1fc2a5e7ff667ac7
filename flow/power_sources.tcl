# usage: make power-sources
# prints the IR-drop feed points for sign-off: the north and south ends of
# every M7 supply strap, where the top level reaches the block
read_db $::env(ERAT_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            set inset [expr {[$box getDX] / 2.0 / $unit}]
            if {[$box yMin] == [$die yMin]} {
                lappend points [format {["M7", %.3f, %.3f]} $x [expr {[$box yMin] / double($unit) + $inset}]]
            }
            if {[$box yMax] == [$die yMax]} {
                lappend points [format {["M7", %.3f, %.3f]} $x [expr {[$box yMax] / double($unit) - $inset}]]
            }
        }
    }
    if {![llength $points]} { error "power_sources: no M7 strap of $name reaches a die edge" }
    # one line a point: a single long puts is cut up by the tool's output buffer
    puts "sources.$name = \["
    foreach point [lsort -dictionary $points] {
        puts "  $point,"
    }
    puts "\]"
}
