# scan chains are stitched by location once global placement has placed
# the flops: chains 0 to 14 hold the core domain, chain 15 the fabric
# domain. SDFH has only QN, so each chain inverts at every stage
global scan_block first_stages
set scan_block [ord::get_db_block]
set core_chains 15

# the clock port behind a net, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# the driver of a net through buffers and inverters: a port name or a flop
proc data_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc port_term {name} {
    global scan_block
    set term [$scan_block findBTerm $name]
    if {$term eq "NULL"} { error "scan_stitch: no port $name" }
    return $term
}

# flops by domain
set flops {core_clk {} fabric_clk {}}
set domain_of [dict create]
foreach inst [$scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} { error "scan_stitch: [$inst getName] is clocked by '$root'" }
    dict lappend flops $root $inst
    dict set domain_of $inst $root
}

# first stages of synchronizers take their D from the other domain or from
# a reset port. no chain may end on one, because the chain's last stage
# feeds scan_out straight and a metastable value would leave the block
set first_stages [dict create]
foreach inst [dict keys $domain_of] {
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind object
    if {$kind eq "port" && $object in {core_rst_n fabric_rst_n}} {
        dict set first_stages $inst 1
    } elseif {$kind eq "flop" && [dict get $domain_of $object] ne [dict get $domain_of $inst]} {
        dict set first_stages $inst 1
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a chain runs east along the lower half of its band and back west along
# the upper half, so it starts and ends at the west edge beside its pins
proc serpentine {insts} {
    set placed [lmap inst $insts {list $inst {*}[location $inst]}]
    set placed [lsort -integer -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set outward [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    return [lmap entry [concat $outward $homeward] {lindex $entry 0}]
}

proc stitch {chain insts} {
    global scan_block first_stages
    set last [expr {[llength $insts] - 1}]
    while {$last > 0 && [dict exists $first_stages [lindex $insts $last]]} { incr last -1 }
    if {[dict exists $first_stages [lindex $insts $last]]} { error "scan_stitch: chain $chain holds only first stages" }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

    set in_term [port_term "scan_in\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $scan_block "scan_in\[$chain\]"]
        $in_term connect $in_net
    }
    set previous $in_net
    foreach inst $insts {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $scan_block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # scan_out stood tied low until now
    set out_term [port_term "scan_out\[$chain\]"]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        set loads 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach driver $drivers {
                if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old
        }
    }
    $out_term connect $previous
    return [llength $insts]
}

# core chains, by bands of equal count from south to north
set core [lsort -integer -index 2 [lmap inst [dict get $flops core_clk] {list $inst {*}[location $inst]}]]
set core [lmap entry $core {lindex $entry 0}]
set total [llength $core]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set next [expr {($chain + 1) * $total / $core_chains}]
    lappend lengths [stitch $chain [serpentine [lrange $core $first [expr {$next - 1}]]]]
}

# fabric chain
lappend lengths [stitch $core_chains [serpentine [dict get $flops fabric_clk]]]

puts "scan_stitch: chain lengths $lengths, [dict size $first_stages] synchronizer first stages kept off the chain ends"
