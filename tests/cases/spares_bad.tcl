# usage: openroad -exit -no_init tests/cases/spares_bad.tcl
# environment: ERAT_ODB (a placed database with its spare cells),
# ERAT_CASE (none, damaged or wide), ERAT_BAD_ODB (written here),
# ERAT_SPARE_PITCH (the wide case's pitch, in um)
# none takes every spare cell and tie net away. damaged removes the last
# group whole, moves spare_0_nand2_1 12 um east and leaves it unfixed, cuts
# spare_1_nor2_0/B from its tie net, puts spare_1_inv_0/Y on a net of its
# own, puts spare_3_inv_0/A on group 4's tie net, lifts dont_touch from group
# 5's tie net, puts spare_2_flop_0 at the head of scan chain 3 on core_clk,
# sizes spare_6_inv_0 up to INVx2 (the cells east of it in the row moved
# east by the growth, so the group stays abutted) and lifts dont_touch from
# spare_7_nand2_0, the two changes that a repair step makes to a gate that
# it may touch. wide takes the reserve away and lays it out again by the
# placer's own script (flow/spare_cells.tcl) at ERAT_SPARE_PITCH, which must
# be wider than the specified 30 um. the new groups are not legalized
# against the logic, which the check does not look at
set case_dir [file dirname [file normalize [info script]]]
read_db $::env(ERAT_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc find {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spares_bad: no instance $name" }
    return $inst
}

# the flop whose SI a net reaches, through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# dont_touch is lifted for the edit and set again, so that the check sees
# only the damage
proc untouched {objects body} {
    foreach object $objects { $object setDoNotTouch 0 }
    uplevel 1 $body
    foreach object $objects { $object setDoNotTouch 1 }
}

proc tie_net {group} {
    return [[[find spare_tie_$group] findITerm L] getNet]
}

proc remove_group {group} {
    global block
    set net [tie_net $group]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match spare_${group}_* [$inst getName]] || [$inst getName] eq "spare_tie_$group"} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    return $removed
}

proc remove_reserve {} {
    global block
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_tie_(\d+)$} [$inst getName] -> group]} { lappend groups $group }
    }
    if {![llength $groups]} { error "spares_bad: the database has no spare groups" }
    set removed 0
    foreach group $groups { incr removed [remove_group $group] }
    puts "spares_bad: removed [llength $groups] groups, $removed cells"
}

switch $::env(ERAT_CASE) {
    none {
        remove_reserve
    }
    wide {
        if {![info exists ::env(ERAT_SPARE_PITCH)] || $::env(ERAT_SPARE_PITCH) <= 30.0} {
            error "spares_bad: the wide case needs ERAT_SPARE_PITCH over 30 um"
        }
        remove_reserve
        source [file join $case_dir .. .. flow spare_cells.tcl]
        puts "spares_bad: the reserve laid out again at $::env(ERAT_SPARE_PITCH) um"
    }
    damaged {
        set last -1
        foreach inst [$block getInsts] {
            if {[regexp {^spare_tie_(\d+)$} [$inst getName] -> group]} { set last [expr {max($last, $group)}] }
        }
        if {$last < 8} { error "spares_bad: the database has too few spare groups" }
        puts "spares_bad: removed group $last, [remove_group $last] cells"

        set moved [find spare_0_nand2_1]
        lassign [$moved getLocation] x y
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {$x + 12 * $unit}] $y
        puts "spares_bad: moved [$moved getName] 12 um east, PLACED"

        untouched [list [find spare_1_nor2_0] [find spare_1_inv_0] [tie_net 1]] {
            [[find spare_1_nor2_0] findITerm B] disconnect
            [[find spare_1_inv_0] findITerm Y] connect [odb::dbNet_create $block spares_bad_load]
        }
        puts "spares_bad: cut spare_1_nor2_0/B from its tie net, spare_1_inv_0/Y on spares_bad_load"

        untouched [list [find spare_3_inv_0] [tie_net 3] [tie_net 4]] {
            [[find spare_3_inv_0] findITerm A] disconnect
            [[find spare_3_inv_0] findITerm A] connect [tie_net 4]
        }
        [tie_net 5] setDoNotTouch 0
        puts "spares_bad: spare_3_inv_0/A on group 4's tie net, group 5's tie net without dont_touch"

        set flop [find spare_2_flop_0]
        set head [next_flop [[$block findBTerm "scan_in\[3\]"] getNet]]
        if {$head eq ""} { error "spares_bad: chain 3 is not stitched" }
        set link [[$head findITerm SI] getNet]
        [$head findITerm SI] disconnect
        untouched [list [tie_net 2]] {
            foreach {name net} [list SI $link SE [[$block findBTerm scan_enable] getNet] CLK [[$head findITerm CLK] getNet]] {
                [$flop findITerm $name] disconnect
                [$flop findITerm $name] connect $net
            }
        }
        set net [odb::dbNet_create $block spares_bad_chain]
        [$flop findITerm QN] connect $net
        [$head findITerm SI] connect $net
        puts "spares_bad: spare_2_flop_0 ahead of [$head getName] on chain 3"

        set resized [find spare_6_inv_0]
        set wider [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
        if {$wider eq "NULL"} { error "spares_bad: no master INVx2_ASAP7_75t_L" }
        set growth [expr {[$wider getWidth] - [[$resized getMaster] getWidth]}]
        set east [[$resized getBBox] xMax]
        set shifted {}
        foreach inst [$block getInsts] {
            if {[string match spare_6_* [$inst getName]] && [[$inst getBBox] xMin] >= $east} { lappend shifted $inst }
        }
        untouched [list $resized] {
            $resized swapMaster $wider
        }
        foreach inst $shifted {
            lassign [$inst getLocation] x y
            set touch [$inst isDoNotTouch]
            set status [$inst getPlacementStatus]
            $inst setDoNotTouch 0
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + $growth}] $y
            $inst setPlacementStatus $status
            $inst setDoNotTouch $touch
        }
        puts "spares_bad: spare_6_inv_0 sized up to INVx2, [llength $shifted] cells east of it moved [expr {double($growth) / $unit}] um east"

        [find spare_7_nand2_0] setDoNotTouch 0
        puts "spares_bad: spare_7_nand2_0 without dont_touch"
    }
    default { error "spares_bad: ERAT_CASE is none, damaged or wide" }
}

write_db $::env(ERAT_BAD_ODB)
