# usage: ERAT_ODB=DB ERAT_PNG=OUT openroad -no_init -exit scripts/picture_eco1.tcl
# (with QT_QPA_PLATFORM=offscreen); the cells of the window that holds the
# ECO's new cells, with the new ones highlighted and no wires shown
read_db $::env(ERAT_ODB)
set ::picture_file $::env(ERAT_PNG)
set block [ord::get_db_block]

set left ""
foreach inst [$block getInsts] {
    if {![string match "eco1_*" [$inst getName]]} continue
    set box [$inst getBBox]
    if {$left eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    } else {
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
}
if {$left eq ""} { error "picture_eco1: no eco1_* cell in $::env(ERAT_ODB)" }
set margin 5000
set ::picture_window [list [ord::dbu_to_microns [expr {$left - $margin}]] [ord::dbu_to_microns [expr {$bottom - $margin}]] \
    [ord::dbu_to_microns [expr {$right + $margin}]] [ord::dbu_to_microns [expr {$top + $margin}]]]
puts "picture_eco1: new cells within $::picture_window um"

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    select -type Inst -name eco1_* -highlight 0
    gui::clear_selections
    save_image -area $::picture_window -resolution 0.08 $::picture_file
} false
