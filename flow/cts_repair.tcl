# macro clock pins
# each macro gets a buffer of its own beside its clk pin, fed from the net
# above the register tree's leaf buffer nearest that pin. hung on the leaf
# net itself, a macro's pin and wire slowed that leaf's 30 flops and put
# the macro 20 to 40 ps after them
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set number 0
foreach entry $::erat_macro_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_${net_name}_regs" [$net getName]]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts_repair: no leaf buffer of $net_name for $inst_name"
    }
    set leaf_buffer [$best getInst]
    set feed ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
    }
    if {$feed eq ""} {
        error "cts_repair: leaf buffer [$leaf_buffer getName] has no input net"
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$number"]
    set clock_net [odb::dbNet_create $block "clknet_macro_$number"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    set macro_x [lindex [$inst getLocation] 0]
    set x [expr {min($pin_x, $macro_x) - 4 * $unit}]
    $buffer setLocation $x [expr {$pin_y - $unit / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts_repair: %s clk on clkbuf_macro_%d, fed from %s (leaf buffer %.1f um away)" \
        $inst_name $number [$feed getName] [expr {$best_distance / double($unit)}]]
    incr number
}

# constraints on the built tree
set ::clock_tree_built 1
source $::env(ERAT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# clock ports
# each clock port gets a buffer beside its pin. otherwise the port's
# driver charges the 100 um of wire to the tree's root, which took 60 ps
# of the insertion delay before the first buffer
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach clock_port {core_clk fabric_clk} {
    lassign [[$block findBTerm $clock_port] getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net $clock_port -buffer_name ${clock_port}_port_buffer \
        -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
}

# scan enable
# repair_design passes over a net that case analysis holds constant, and
# scan_enable is constant in both modes. the port gets its buffer and the
# net its tree with the case analysis lifted for the repair
set enable_port [$block findBTerm scan_enable]
lassign [$enable_port getFirstPinLocation] found x y
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_enable -buffer_name scan_enable_port_buffer \
    -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design -verbose
set_case_analysis 0 [get_ports scan_enable]

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
