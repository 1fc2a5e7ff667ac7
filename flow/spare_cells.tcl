# spare cells
# a reserve of unused gates and flops for metal-only ECOs, placed after
# global placement and fixed before detailed placement, so that legalization
# places the logic around them. the standard-cell area is read from the
# rows: row segments with the same x extent in adjacent rows form one
# rectangle (the west band, each channel and the middle band), and each
# rectangle gets a grid of groups at a pitch of at most ERAT_SPARE_PITCH um.
# each group is one row of cells, every input tied to the group's own
# TIELO, every output open. the flop's clock, data and scan pins are tied
# too, so it is on no clock tree and in no scan chain. gates and tie nets are
# dont_touch, so no repair sizes, buffers or removes them. the flops are
# left free, because a dont_touch flop stops the tree builder (ODB-0370);
# nothing else touches a flop whose output is open and whose clock is tied.
# the specification's section Spare cells derives the mix and the pitch
global spare_block spare_kinds spare_pitch_um
set ::spare_block [ord::get_db_block]

proc spare_fail {message} {
    puts "spare_cells: FAIL $message"
    error "spare_cells: $message"
}

# the group's cells, in the order they are laid along the row
set ::spare_kinds {
    {TIELOx1_ASAP7_75t_L tie 1}
    {INVx1_ASAP7_75t_L inv 2}
    {BUFx2_ASAP7_75t_L buf2 1}
    {BUFx4_ASAP7_75t_L buf4 1}
    {NAND2x1_ASAP7_75t_L nand2 3}
    {NOR2x1_ASAP7_75t_L nor2 3}
    {AOI21x1_ASAP7_75t_L aoi21 2}
    {OAI21x1_ASAP7_75t_L oai21 2}
    {XOR2x1_ASAP7_75t_L xor2 1}
    {SDFHx1_ASAP7_75t_L flop 1}
}
set ::spare_pitch_um [expr {[info exists ::env(ERAT_SPARE_PITCH)] ? $::env(ERAT_SPARE_PITCH) : 30.0}]

proc spare_main {} {
    global spare_block spare_kinds spare_pitch_um
    set block $spare_block
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($spare_pitch_um * $dbu)}]

    # masters and the group's width
    set masters {}
    set width 0
    foreach kind $spare_kinds {
        lassign $kind name tag count
        set master [$db findMaster $name]
        if {$master eq "NULL"} { spare_fail "no master $name" }
        dict set masters $tag $master
        incr width [expr {$count * [$master getWidth]}]
    }

    # rows, by x extent, then runs of adjacent rows into rectangles
    set rows [$block getRows]
    if {![llength $rows]} { spare_fail "no rows" }
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set by_extent {}
    foreach row $rows {
        set box [$row getBBox]
        dict lappend by_extent "[$box xMin] [$box xMax]" [list [$box yMin] $row]
    }
    set rectangles {}
    dict for {extent list} $by_extent {
        lassign $extent x1 x2
        set run {}
        foreach entry [lsort -integer -index 0 $list] {
            lassign $entry y row
            if {[llength $run] && $y != [lindex $run end 0] + $row_height} {
                lappend rectangles [list $x1 $x2 $run]
                set run {}
            }
            lappend run [list $y $row]
        }
        if {[llength $run]} { lappend rectangles [list $x1 $x2 $run] }
    }

    # cells that are fixed already (taps, macros) block a span
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set group 0
    set placed_spares 0
    foreach rectangle [lsort -command spare_order $rectangles] {
        lassign $rectangle x1 x2 run
        set y1 [lindex $run 0 0]
        set y2 [expr {[lindex $run end 0] + $row_height}]
        set w [expr {$x2 - $x1}]
        set h [expr {$y2 - $y1}]
        if {$w < $width} continue
        set nx [expr {max(1, int(ceil(double($w) / $pitch)))}]
        set ny [expr {max(1, int(ceil(double($h) / $pitch)))}]
        puts [format "spare_cells: rectangle %.3f %.3f %.3f %.3f um: %d by %d groups" \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $nx $ny]
        for {set j 0} {$j < $ny} {incr j} {
            set cy [expr {$y1 + ($j + 0.5) * $h / $ny}]
            # the row whose middle is nearest the group's centre, then the
            # rows beside it
            set order [lsort -real -index 0 [lmap entry $run {
                list [expr {abs([lindex $entry 0] + $row_height / 2.0 - $cy)}] {*}$entry
            }]]
            for {set i 0} {$i < $nx} {incr i} {
                set cx [expr {$x1 + ($i + 0.5) * $w / $nx}]
                set spot [spare_spot $order $cx $width $site_width $x1 $x2 $fixed]
                if {$spot eq ""} {
                    spare_fail [format "no free span of %.3f um near %.3f %.3f um" \
                        [expr {double($width) / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
                }
                lassign $spot x row
                set y [[$row getBBox] yMin]
                lappend fixed [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
                incr placed_spares [spare_group $group $masters $x $row]
                incr group
            }
        }
    }
    if {$group == 0} { spare_fail "no group placed" }
    # supplies first: global_connect skips a dont_touch cell
    global_connect
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        foreach supply {VDD VSS} {
            set net [[$inst findITerm $supply] getNet]
            if {$net eq "NULL" || [$net getName] ne $supply} { spare_fail "$name/$supply is not on $supply" }
        }
        if {![string match spare_*_flop_* $name]} { $inst setDoNotTouch 1 }
    }
    puts "spare_cells: $group groups, $placed_spares spare cells and $group ties, [format %.1f $spare_pitch_um] um pitch"
}

# rectangles from south-west to north-east, so that the numbering is stable
proc spare_order {a b} {
    set ya [lindex $a 2 0 0]
    set yb [lindex $b 2 0 0]
    if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0] ? 1 : 0)}]
}

# the free span of the group's width nearest the centre: rows by distance
# from the centre's y, and in each row site positions outward from its x
proc spare_spot {order cx width site_width x1 x2 fixed} {
    foreach entry [lrange $order 0 5] {
        lassign $entry distance y row
        set row_box [$row getBBox]
        set origin [$row_box xMin]
        set start [expr {$origin + round(($cx - $width / 2.0 - $origin) / $site_width) * $site_width}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set x [expr {$start + $sign * $step * $site_width}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                set free 1
                foreach box $fixed {
                    lassign $box bx1 by1 bx2 by2
                    if {$bx1 < $x + $width && $bx2 > $x && $by1 < $y + 1 && $by2 > $y + 1} { set free 0; break }
                }
                if {$free} { return [list $x $row] }
                if {$step == 0} break
            }
        }
    }
    return ""
}

# one group: its cells abutted along the row from x, inputs on the tie net
proc spare_group {group masters x row} {
    global spare_block spare_kinds
    set orient [$row getOrient]
    set y [[$row getBBox] yMin]
    set net [odb::dbNet_create $spare_block "spare_low_$group"]
    $net setSigType SIGNAL
    set count 0
    foreach kind $spare_kinds {
        lassign $kind name tag number
        set master [dict get $masters $tag]
        for {set k 0} {$k < $number} {incr k} {
            set inst_name [expr {$tag eq "tie" ? "spare_tie_$group" : "spare_${group}_${tag}_$k"}]
            set inst [odb::dbInst_create $spare_block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$tag eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                } elseif {$tag ne "tie" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }
            if {$tag ne "tie"} { incr count }
            set x [expr {$x + [$master getWidth]}]
        }
    }
    $net setDoNotTouch 1
    return $count
}

spare_main
