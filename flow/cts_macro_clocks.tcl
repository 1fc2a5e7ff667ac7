# clock wires are estimated as M5, where the tree is routed
set_wire_rc -clock -layer M5

# macro clock pins
# the tree builder would put the macros on a tree of their own and clock
# them well ahead of the registers, which costs hold buffers on every macro
# input. their clock pins are taken off the net here and hung on the
# register tree once it is built (cts_repair.tcl)
set ::erat_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts_macro_clocks: macro [$inst getName] has no connected clk pin"
    }
    lappend ::erat_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts_macro_clocks: [llength $::erat_macro_clocks] macro clock pins disconnected"
