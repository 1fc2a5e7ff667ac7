# usage: ERAT_ODB=DB ERAT_ECO2_CHANGES=LIST ERAT_PNG=OUT openroad -no_init -exit scripts/picture_eco2.tcl
# (with QT_QPA_PLATFORM=offscreen); the window of ECO 2, with the spares it
# uses, the other spares and the rerouted nets highlighted
read_db $::env(ERAT_ODB)
set ::picture_file $::env(ERAT_PNG)
set block [ord::get_db_block]

set ::picture_used {}
set ::picture_nets {}
set channel [open $::env(ERAT_ECO2_CHANGES)]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "spare"} { lappend ::picture_used [lindex $line 1] }
    if {[lindex $line 0] eq "net"} { lappend ::picture_nets [lindex $line 1] }
}
close $channel
if {![llength $::picture_used]} { error "picture_eco2: the change list names no spare" }

# the used spares and every pin of the rerouted nets but the tie nets' set the window
set left ""
foreach name $::picture_nets {
    if {[string match spare_low_* $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "picture_eco2: no net $name" }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$left eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        } else {
            set left [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right [expr {max($right, [$box xMax])}]
            set top [expr {max($top, [$box yMax])}]
        }
    }
}
set margin 4000
set ::picture_window [list [ord::dbu_to_microns [expr {$left - $margin}]] [ord::dbu_to_microns [expr {$bottom - $margin}]] \
    [ord::dbu_to_microns [expr {$right + $margin}]] [ord::dbu_to_microns [expr {$top + $margin}]]]
puts "picture_eco2: [llength $::picture_used] used spares and [llength $::picture_nets] rerouted nets within $::picture_window um"

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    select -type Inst -name spare_* -highlight 1
    foreach name $::picture_used { select -type Inst -name $name -highlight 0 }
    foreach name $::picture_nets {
        if {![string match spare_low_* $name]} { select -type Net -name $name -highlight 2 }
    }
    gui::clear_selections
    save_image -area $::picture_window -resolution 0.02 $::picture_file
} false
