# clock wires are estimated as M5, where the tree is routed
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# clock gates
# the RTL names the RVT gate, which at SS adds about 40 ps to every gated
# branch. the SLVT gate of the same footprint takes its place
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $fast_gate
        incr swapped
    }
}
puts "cts_macro_clocks: $swapped clock gates made SLVT"

# a set's gate drives its five or six flops directly, which it does within
# the slew limit, instead of through two levels of buffers. the nets are
# passed to the tree builder as objects, because set_cts_config -skip_nets
# matches no name with escaped brackets
set skipped 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] <= 9} {
        cts::set_skip_clock_nets $net
        incr skipped
    }
}
puts "cts_macro_clocks: $skipped gated nets left without a tree"

# the 514 clock gates are the builder's macro sinks. clusters of ten within
# 50 um take a level off their tree
set_cts_config -macro_clustering_size 10 -macro_clustering_max_diameter 50

# macro clock pins
# the tree builder would put the macros on a tree of their own and clock
# them apart from the registers. their clock pins are taken off the net
# here and hung on the register tree once it is built (cts_repair.tcl)
set ::erat_macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts_macro_clocks: macro [$inst getName] has no connected clk pin"
    }
    lappend ::erat_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts_macro_clocks: [llength $::erat_macro_clocks] macro clock pins disconnected"
