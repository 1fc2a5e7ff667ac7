# joints of routed wires on their own pin shapes
# the detailed router cuts a wire where it crosses a worker's edge, so a
# routed net can hold two collinear segments that meet, with no extension,
# on a gcell line. where that point lies on a pin shape of the same net on a
# routing layer (the 1 um M2 bar of the SDFHx* SE pin), a later incremental
# route maps the pin into the worker on either side of the line, and the
# worker that holds none of the pin's access points stops the route with
# DRT-1231. the two segments are written again as one, which leaves the
# metal as it was and removes the point

# the wire as a list of paths {layer type rule items}, each item one of
# {point x y}, {ext x y e}, {via name} and {rect dx1 dy1 dx2 dy2}, or the
# word unread where the wire holds what the list cannot say (junctions,
# block vias, colours, terminals)
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set layer ""
    set type ""
    set rule ""
    set items {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            if {$layer ne ""} { lappend paths [list $layer $type $rule $items] }
            set layer [[$decoder getLayer] getName]
            set type [$decoder getWireType]
            set rule ""
            set items {}
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend items [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend items [list ext {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend items [list via [[$decoder getTechVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # the decoder gives a patch's offsets only through references, so
            # they are read from the wire's own data at the patch
            set id [$decoder getJunctionId]
            set rect [list rect]
            for {set k 0} {$k < 4} {incr k} { lappend rect [$wire getData [expr {$id + $k}]] }
            lappend items $rect
        } else {
            return unread
        }
    }
    if {$layer ne ""} { lappend paths [list $layer $type $rule $items] }
    return $paths
}

proc write_wire_paths {wire paths} {
    set tech [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer type rule items
        if {$rule eq ""} {
            $encoder newPath [$tech findLayer $layer] $type
        } else {
            $encoder newPath [$tech findLayer $layer] $type $rule
        }
        foreach item $items {
            set values [lrange $item 1 end]
            switch [lindex $item 0] {
                point { $encoder addPoint {*}$values }
                ext { $encoder addPoint {*}$values }
                via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
                rect { $encoder addRect {*}$values }
            }
        }
    }
    $encoder end
}

# a path of one straight segment as {x0 y0 e0 x1 y1 e1}, with e the
# extension (-1 for the layer's default), else an empty list
proc path_segment {path} {
    if {[lindex $path 2] ne ""} { return {} }
    set items [lindex $path 3]
    if {[llength $items] != 2} { return {} }
    set segment {}
    foreach item $items {
        switch [lindex $item 0] {
            point { lappend segment {*}[lrange $item 1 2] -1 }
            ext { lappend segment {*}[lrange $item 1 3] }
            default { return {} }
        }
    }
    lassign $segment x0 y0 e0 x1 y1 e1
    if {$x0 != $x1 && $y0 != $y1} { return {} }
    return $segment
}

proc segment_box {segment width} {
    lassign $segment x0 y0 e0 x1 y1 e1
    set half [expr {$width / 2}]
    if {$e0 < 0} { set e0 $half }
    if {$e1 < 0} { set e1 $half }
    if {$y0 == $y1} {
        if {$x0 > $x1} { lassign [list $x1 $e1 $x0 $e0] x0 e0 x1 e1 }
        return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
    }
    if {$y0 > $y1} { lassign [list $y1 $e1 $y0 $e0] y0 e0 y1 e1 }
    return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1}]
}

# joins every such point on the block's routed nets and returns the number
# of points it had to leave, each printed with its reason. with -report it
# changes nothing and returns the number of points found
proc join_split_wires {args} {
    set report_only [expr {[lsearch -exact $args -report] >= 0}]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # nets with pins on routing layers
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$block getMinRoutingLayer]} {
                            dict set masters [$master getName] 1
                        }
                    }
                }
            }
        }
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set nets [$net getName] $net }
        }
    }

    set found 0
    set joined 0
    set left 0
    set rewritten 0
    dict for {name net} $nets {
        set shapes {}
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [$block getMinRoutingLayer]} continue
                dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$iterm getName]]
            }
        }
        if {[dict size $shapes] == 0} continue
        set paths [wire_paths [$net getWire]]
        if {$paths eq "unread"} {
            puts "wire_joints: left [$net getName]: its wire holds junctions, block vias, colours or terminals, which the step does not read"
            incr left
            continue
        }

        # segment ends and vias on the pin shapes' layers
        set ends {}
        set vias {}
        set index 0
        foreach path $paths {
            set layer [lindex $path 0]
            set segment [path_segment $path]
            if {$segment ne ""} {
                lassign $segment x0 y0 e0 x1 y1 e1
                dict lappend ends [list $layer $x0 $y0] [list $index $e0]
                dict lappend ends [list $layer $x1 $y1] [list $index $e1]
            }
            set previous {}
            foreach item [lindex $path 3] {
                if {[lindex $item 0] in {point ext}} { set previous [lrange $item 1 2] }
                if {[lindex $item 0] eq "via" && $previous ne ""} {
                    set via [$tech findVia [lindex $item 1]]
                    dict set vias [list [[$via getBottomLayer] getName] {*}$previous] 1
                    dict set vias [list [[$via getTopLayer] getName] {*}$previous] 1
                }
            }
            incr index
        }

        set merged {}
        set dropped {}
        dict for {point entries} $ends {
            lassign $point layer x y
            if {![dict exists $shapes $layer]} continue
            set pins {}
            foreach shape [dict get $shapes $layer] {
                if {[inside $x $y [lrange $shape 0 3]]} { lappend pins [lindex $shape 4] }
            }
            if {[llength $pins] == 0 || [llength $entries] < 2} continue
            set truncated 0
            foreach entry $entries { if {[lindex $entry 1] == 0} { set truncated 1 } }
            if {!$truncated} continue
            incr found
            set where "[$net getName] at ($x, $y) on $layer, on the pin [lindex $pins 0]"
            if {$report_only} {
                puts "wire_joints: $where"
                continue
            }

            # two segments in line, neither joined already, no via on the
            # point, and one box for the pair
            set reason ""
            set first [lindex $entries 0 0]
            set second [lindex $entries 1 0]
            if {[llength $entries] > 2} {
                set reason "[llength $entries] segments meet there"
            } elseif {[dict exists $vias $point]} {
                set reason "a via stands on the point"
            } elseif {[dict exists $merged $first] || [dict exists $merged $second] || $first in $dropped || $second in $dropped} {
                set reason "a segment of it is joined at its other end"
            } else {
                set a [path_segment [lindex $paths $first]]
                set b [path_segment [lindex $paths $second]]
                if {([lindex $a 0] == [lindex $a 3]) != ([lindex $b 0] == [lindex $b 3])} {
                    set reason "the segments turn there"
                }
            }
            if {$reason eq ""} {
                set ends_out {}
                foreach segment [list $a $b] {
                    lassign $segment x0 y0 e0 x1 y1 e1
                    if {$x0 == $x && $y0 == $y} {
                        lappend ends_out [list $x1 $y1 $e1]
                    } else {
                        lappend ends_out [list $x0 $y0 $e0]
                    }
                }
                set joint [concat {*}$ends_out]
                set width [[$tech findLayer $layer] getWidth]
                lassign [segment_box $a $width] ax0 ay0 ax1 ay1
                lassign [segment_box $b $width] bx0 by0 bx1 by1
                set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                if {[segment_box $joint $width] ne $union} {
                    set reason "the joined segment would not cover exactly the same metal"
                }
            }
            if {$reason ne ""} {
                puts "wire_joints: left $where: $reason"
                incr left
                continue
            }
            set items {}
            foreach {px py pe} $joint {
                if {$pe < 0} {
                    lappend items [list point $px $py]
                } else {
                    lappend items [list ext $px $py $pe]
                }
            }
            dict set merged $first [list $layer [lindex $paths $first 1] "" $items]
            lappend dropped $second
            puts "wire_joints: joined $where"
            incr joined
        }
        if {[dict size $merged] == 0} continue

        # the wire is written again and read back, and must give the list
        set expected {}
        set index 0
        foreach path $paths {
            if {[dict exists $merged $index]} {
                lappend expected [dict get $merged $index]
            } elseif {$index ni $dropped} {
                lappend expected $path
            }
            incr index
        }
        write_wire_paths [$net getWire] $expected
        if {[wire_paths [$net getWire]] ne $expected} {
            write_wire_paths [$net getWire] $paths
            error "wire_joints: the wire of [$net getName] read back unlike the one written"
        }
        incr rewritten
    }
    if {$report_only} {
        puts "wire_joints: $found points where a wire is cut on its own pin shape"
        return $found
    }
    puts "wire_joints: $found points where a wire is cut on its own pin shape, $joined joined in $rewritten nets, $left left"
    return $left
}
