set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# grids, in database units
# macro origins sit on the site grid in x and on the row grid in y, and
# their M4 pins must lie on M4 tracks
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
set channel [expr {round(20.0 * $unit)}]

proc way_index {name bank} {
    regexp "${bank}(.*)\$" $name -> rest
    if {![regexp {(\d+)} $rest -> index]} { error "macro_place: no way index in $name" }
    return [scan $index %d]
}

proc place {inst x y orientation unit} {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# macros by query
set bank0 {}
set bank1 {}
set backtag {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_256x256"} {
        if {[string match *bank0* $name]} {
            lappend bank0 [list [way_index $name bank0] $inst]
        } elseif {[string match *bank1* $name]} {
            lappend bank1 [list [way_index $name bank1] $inst]
        } else {
            error "macro_place: $name is in neither bank"
        }
    } elseif {$master eq "fakeram_256x64"} {
        lappend backtag $inst
    }
}
if {[llength $bank0] != [llength $bank1] || [llength $bank0] < 3} {
    error "macro_place: banks hold [llength $bank0] and [llength $bank1] macros"
}
if {[llength $backtag] != 1} { error "macro_place: [llength $backtag] back-tag macros" }
set bank0 [lsort -integer -index 0 $bank0]
set bank1 [lsort -integer -index 0 $bank1]

# banks
# pair 0 is the westmost. each macro has its compare channel on its west
# (pin) side, and the last one is flush with the east core edge. a step of
# whole sites keeps every channel at least 20 um wide
set master [[lindex $bank0 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set count [llength $bank0]
set step [expr {int(ceil(double($width + $channel) / $site_width)) * $site_width}]
set east [expr {$core_lx + (($core_ux - $width - $core_lx) / $site_width) * $site_width}]
set south $core_ly
set north [expr {$core_ly + (($core_uy - $height - $core_ly) / $row_height) * $row_height}]

# pin tracks
# a pin centre c above the origin lies at height - c above it once the
# macro is mirrored about the x axis, which is half an M4 pitch off the
# grid for this macro. bank 1 is raised by that offset, which still fits
# below the core edge
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
}
set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
if {($south + $centre - $m4_origin) % $m4_pitch != 0} {
    error "macro_place: bank 0 pins at y [expr {($south + $centre) / double($unit)}] are off the M4 tracks"
}
set north [expr {$north + ($m4_pitch - ($north + $height - $centre - $m4_origin) % $m4_pitch) % $m4_pitch}]
if {$north + $height > $core_uy} {
    error "macro_place: bank 1 at y [expr {$north / double($unit)}] does not fit below the core edge with its pins on M4 tracks"
}

for {set k 0} {$k < $count} {incr k} {
    set x [expr {$east - ($count - 1 - $k) * $step}]
    place [lindex $bank0 $k 1] $x $south R0 $unit
    place [lindex $bank1 $k 1] $x $north MX $unit
}
set band_east [expr {$east - ($count - 1) * $step - ($step - $width)}]

# back-tag
# it stands at the middle of the west band against the band's east side,
# mirrored so that its pins face the middle band. its y is a multiple of
# 2.16 um (8 rows, 45 M4 tracks) from the core edge
set inst [lindex $backtag 0]
set tag_width [[$inst getMaster] getWidth]
set tag_height [[$inst getMaster] getHeight]
set grid [expr {round(2.16 * $unit)}]
set x [expr {$core_lx + (($band_east - $tag_width - $core_lx) / $site_width) * $site_width}]
set y [expr {$core_ly + round(($core_uy - $core_ly - $tag_height) / 2.0 / $grid) * $grid}]
place $inst $x $y MY $unit

puts [format "macro_place: west band %.3f um, middle band %.3f um" \
    [expr {($band_east - $core_lx) / double($unit)}] \
    [expr {($north - $south - $height) / double($unit)}]]
