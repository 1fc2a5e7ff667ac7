# pins are placed after the grid, on tracks that no supply strap covers:
# west and east on M4 and M6 (alternating), north on M5, none on M7.
# the flow sources this file inside a procedure, so the values that the
# procedures below share are global
global block tech unit die core pin_length
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length 0.24

proc um {value} {
    global unit
    return [expr {$value / double($unit)}]
}

# tracks of a layer across the die, as {origin count step}
proc tracks {layer_name axis} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$axis eq "x"} {
        return [$grid getGridPatternX 0]
    }
    return [$grid getGridPatternY 0]
}

# spans of supply wires on a layer, along the axis across them
proc supply_spans {layer_name axis} {
    global block
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                if {$axis eq "x"} {
                    lappend spans [list [$box xMin] [$box xMax]]
                } else {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $spans
}

# free track positions of a layer between low and high
proc free_tracks {layer_name axis low high} {
    global tech
    lassign [tracks $layer_name $axis] origin count step
    set spans [supply_spans $layer_name $axis]
    set clearance [expr {[[$tech findLayer $layer_name] getSpacing] + [[$tech findLayer $layer_name] getWidth] / 2}]
    set free {}
    for {set i 0} {$i < $count} {incr i} {
        set position [expr {$origin + $i * $step}]
        if {$position < $low || $position > $high} continue
        set blocked 0
        foreach span $spans {
            if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
                set blocked 1
                break
            }
        }
        if {!$blocked} { lappend free $position }
    }
    return $free
}

# pins of one edge are spread evenly from low to high in the order given.
# along west and east they alternate between M4 and M6
proc place_edge {edge names low high} {
    global die pin_length
    if {$edge in {west east}} {
        set layers {M4 M6}
        set axis y
    } else {
        set layers {M5}
        set axis x
    }
    set free {}
    foreach layer $layers { dict set free $layer [free_tracks $layer $axis $low $high] }
    set count [llength $names]
    set pitch [expr {double($high - $low) / $count}]
    set i 0
    foreach name $names {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set target [expr {$low + ($i + 0.5) * $pitch}]
        set options [dict get $free $layer]
        set best [lindex $options 0]
        foreach position $options {
            if {abs($position - $target) < abs($best - $target)} { set best $position }
        }
        if {$best eq ""} { error "pins: no free $layer track for $name" }
        dict set free $layer [lsearch -all -inline -not -exact [dict get $free $layer] $best]
        set width [[[ord::get_db_tech] findLayer $layer] getWidth]
        switch $edge {
            west { set location [list [expr {[um [$die xMin]] + $pin_length / 2}] [um $best]]
                   set size [list $pin_length [um $width]] }
            east { set location [list [expr {[um [$die xMax]] - $pin_length / 2}] [um $best]]
                   set size [list $pin_length [um $width]] }
            north { set location [list [um $best] [expr {[um [$die yMax]] - $pin_length / 2}]]
                    set size [list [um $width] $pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr i
    }
}

proc bus {name high {low 0}} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

proc lookup_pins {port} {
    return [concat ${port}_req_valid ${port}_req_ready [bus ${port}_req_data 75] \
        ${port}_rsp_valid [bus ${port}_rsp_data 55]]
}

# west edge, south to north
# port 0 takes the south half and port 1 the north half. scan pins stand
# at the heights of their chains, the clock, reset, scan enable, segment
# invalidation and the fabric chain's scan pins at mid height
set chains 15
set west {}
set lookup0 [lookup_pins lookup0]
set lookup1 [lookup_pins lookup1]
set middle [concat core_rst_n core_clk scan_enable segment_inval_valid segment_inval_ready \
    [bus segment_inval_data 7] segment_inval_done {scan_in[15]} {scan_out[15]}]
set south_chains [expr {$chains / 2}]
set per_chain [expr {[llength $lookup0] / $south_chains}]
for {set c 0} {$c < $south_chains} {incr c} {
    lappend west "scan_in\[$c\]" "scan_out\[$c\]"
    set west [concat $west [lrange $lookup0 [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]]
}
set west [concat $west [lrange $lookup0 [expr {$south_chains * $per_chain}] end] $middle]
set north_chains [expr {$chains - $south_chains}]
set per_chain [expr {[llength $lookup1] / $north_chains}]
for {set c 0} {$c < $north_chains} {incr c} {
    set west [concat $west [lrange $lookup1 [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]]
    set chain [expr {$south_chains + $c}]
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west [concat $west [lrange $lookup1 [expr {$north_chains * $per_chain}] end]]
place_edge west $west [$core yMin] [$core yMax]

# east edge, within the middle band
# the fabric channel enters between the banks, beside the crossing
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set margin [expr {round(2.0 * $unit)}]
set fabric [concat fabric_inval_valid fabric_inval_ready [bus fabric_inval_data 35] \
    fabric_rst_n fabric_clk [bus fabric_inval_data 71 36]]
place_edge east $fabric [expr {$south_top + $margin}] [expr {$north_bottom - $margin}]

# north edge
# the walker pins spread along the whole edge and reach the middle band on
# M5 over bank 1
set walker [concat walk_fill_valid walk_fill_ready [bus walk_fill_data 159] \
    walk_miss_valid walk_miss_ready [bus walk_miss_data 79]]
place_edge north $walker [$core xMin] [$core xMax]

set unplaced 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach pin [$term getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} {
        puts "pins: [$term getName] has no place"
        incr unplaced
    }
}
if {$unplaced} { error "pins: $unplaced ports without a place" }
puts "pins: [llength $west] west, [llength $fabric] east, [llength $walker] north"
