# usage: ERAT_ODB=routed.odb [ERAT_LAYER_REPORT=table.csv] openroad -exit -no_init -threads 2 layer_use.tcl

proc fail {message} {
    puts "layer_use: FAIL $message"
    exit 1
}

if {![info exists ::env(ERAT_ODB)]} { fail "ERAT_ODB names no database" }
set database $::env(ERAT_ODB)
if {![file readable $database]} { fail "cannot read $database" }
set root [file normalize [file join [file dirname [info script]] ../..]]
set report [expr {[info exists ::env(ERAT_LAYER_REPORT)] ? $::env(ERAT_LAYER_REPORT) : "$root/build/checks/layer_use.csv"}]
if {[catch {read_db $database} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $database" }
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# tracks
# Each layer's tracks come from the database. Every M7 track at
# x = 0.016 + 0.064 n um with n divisible by 3 is the top level's.
set layers {M5 M6 M7}
set reserve_origin [expr {round(0.016 * $unit)}]
set reserve_step [expr {round(0.064 * $unit)}]
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "no layer $name" }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { fail "no tracks on $name" }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        if {[$grid getNumGridPatternsX] != 1} { fail "$name has [$grid getNumGridPatternsX] track patterns" }
        lassign [$grid getGridPatternX 0] origin count step
        set low [$die yMin]
        set high [$die yMax]
        set across_high [$die xMax]
    } else {
        if {[$grid getNumGridPatternsY] != 1} { fail "$name has [$grid getNumGridPatternsY] track patterns" }
        lassign [$grid getGridPatternY 0] origin count step
        set low [$die xMin]
        set high [$die xMax]
        set across_high [$die yMax]
    }
    set count [expr {min($count, ($across_high - $origin) / $step + 1)}]
    dict set track $name [dict create layer $layer vertical $vertical origin $origin step $step \
        count $count low $low high $high half [expr {[$layer getWidth] / 2}]]
}
set m7 [dict get $track M7]
if {[dict get $m7 origin] != $reserve_origin || [dict get $m7 step] != $reserve_step} {
    fail "M7 tracks at [dict get $m7 origin] + [dict get $m7 step] n dbu, not on the reserved pattern"
}

# A shape takes a track over its length where a minimum-width wire on the
# track would touch it, so a wide strap takes every track it covers.
proc take {name category x1 y1 x2 y2 owner} {
    global track spans reserved_hits reserved_notes
    if {![dict exists $track $name]} return
    dict with track $name {}
    if {$vertical} {
        lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
    } else {
        lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
    }
    set along_low [expr {max($along_low, $low)}]
    set along_high [expr {min($along_high, $high)}]
    if {$along_high <= $along_low} return
    set first [expr {max(0, int(ceil(double($across_low - $half - $origin) / $step)))}]
    for {set n $first} {$n < $count} {incr n} {
        set centre [expr {$origin + $n * $step}]
        if {$centre - $half >= $across_high} break
        if {$centre + $half <= $across_low} continue
        if {$name eq "M7" && $n % 3 == 0} {
            if {$category ne "blockage"} {
                if {$reserved_hits < 10} { lappend reserved_notes "$owner on track $n" }
                incr reserved_hits
            }
            continue
        }
        lappend spans($name,$n,[expr {$category eq "blockage" ? "other" : $category}]) [list $along_low $along_high]
    }
}

# vias, by definition, as boxes on each metal layer around the origin
proc via_boxes {via} {
    global via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set via_cache($name) {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            lappend via_cache($name) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $via_cache($name)
}

proc take_via {via x y category owner} {
    foreach box [via_boxes $via] {
        lassign $box name x1 y1 x2 y2
        take $name $category [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $owner
    }
}

set reserved_hits 0
set reserved_notes {}

# special wires
foreach net [$block getNets] {
    set category [expr {[$net getSigType] in {POWER GROUND} ? "grid" : "signal"}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                take_via $via $x $y $category "[$net getName] via"
            } else {
                take [[$box getTechLayer] getName] $category [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
            }
        }
    }
}

# routed wires
set routed 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set category [expr {[$net getSigType] in {POWER GROUND} ? "grid" : "signal"}]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                take_via $via $x $y $category "[$net getName] via"
            } else {
                take [[$shape getTechLayer] getName] $category [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
            }
        }
    }
}
if {$routed == 0} { fail "$database holds no routed wire" }

# pins, fill, macro geometry and blockages
foreach term [$block getBTerms] {
    set category [expr {[$term getSigType] in {POWER GROUND} ? "grid" : "signal"}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            take [[$box getTechLayer] getName] $category [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$term getName]"
        }
    }
}
foreach fill [$block getFills] {
    set box [$fill getRect]
    take [[$fill getTechLayer] getName] other [$box xMin] [$box yMin] [$box xMax] [$box yMax] fill
}
# Neither kit cells nor the macros draw above M4. A master that does would
# need its shapes counted here, so it stops the check instead.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} { fail "master $name draws on [$layer getName]" }
    }
}
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} { incr blocked }
    take [[$box getTechLayer] getName] blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
}

# merged lengths
proc merged {intervals} {
    set total 0
    set end ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$end eq "" || $low > $end} {
            incr total [expr {$high - $low}]
            set end $high
        } elseif {$high > $end} {
            incr total [expr {$high - $end}]
            set end $high
        }
    }
    return $total
}

set categories {grid signal other}
set rows {}
foreach name $layers {
    dict with track $name {}
    set length [expr {$high - $low}]
    set totals [dict create total 0 reserved 0 grid 0 signal 0 other 0 taken 0]
    for {set n 0} {$n < $count} {incr n} {
        dict incr totals total $length
        if {$name eq "M7" && $n % 3 == 0} {
            dict incr totals reserved $length
            continue
        }
        set all {}
        foreach category $categories {
            if {[info exists spans($name,$n,$category)]} {
                dict incr totals $category [merged $spans($name,$n,$category)]
                lappend all {*}$spans($name,$n,$category)
            }
        }
        dict incr totals taken [merged $all]
    }
    set free [expr {[dict get $totals total] - [dict get $totals reserved] - [dict get $totals taken]}]
    dict set totals free $free
    lappend rows [list $name $count $totals]
}

# table
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "layer,direction,tracks,track_length_um,grid_pct,reserved_pct,signal_pct,other_pct,free_pct"
foreach row $rows {
    lassign $row name count totals
    set total [dict get $totals total]
    set shares {}
    foreach key {grid reserved signal other free} {
        lappend shares [format %.2f [expr {100.0 * [dict get $totals $key] / $total}]]
    }
    set direction [expr {[dict get $track $name vertical] ? "vertical" : "horizontal"}]
    puts $channel [join [list $name $direction $count [format %.1f [expr {double($total) / $unit}]] {*}$shares] ,]
    puts [format "layer_use: %-3s %5d tracks, %10.1f um: grid %6s%%, reserved %6s%%, signal %6s%%, other %6s%%, free %6s%%" \
        $name $count [expr {double($total) / $unit}] {*}$shares]
}
set ways 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { incr ways }
}
set reserved_count [expr {([dict get $m7 count] + 2) / 3}]
set hits $reserved_hits
puts $channel "# reserved M7 tracks $reserved_count, blockages on M7 $blocked, shapes on reserved tracks $hits, ways $ways"
close $channel

foreach note $reserved_notes { puts "layer_use: shape on a reserved track: $note" }
set verdict [expr {$hits == 0 ? "PASS" : "FAIL"}]
puts "layer_use: $verdict $hits shapes on the $reserved_count reserved M7 tracks (target 0), $ways ways, table in $report"
exit [expr {$hits == 0 ? 0 : 1}]
