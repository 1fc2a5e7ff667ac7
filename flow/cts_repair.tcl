# macro clock pins
# each macro joins the leaf net of the register tree whose driver lies
# nearest its clk pin, so it is clocked with the registers beside it. the
# builder names the leaf nets of that tree clknet_leaf_N_ followed by the
# clock net's name and _regs
set block [ord::get_db_block]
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
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts_repair: no leaf net of $net_name for $inst_name"
    }
    $iterm connect $best
    puts [format "cts_repair: %s clk on %s, driver %.1f um away" $inst_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# constraints on the built tree
set ::clock_tree_built 1
source $::env(ERAT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# scan enable
# repair_design passes over a net that case analysis holds constant, and
# scan_enable is constant in both modes. the port gets its buffer and the
# net its tree with the case analysis lifted for the repair
set enable_port [$block findBTerm scan_enable]
lassign [$enable_port getFirstPinLocation] found x y
set unit [expr {double([$block getDbUnitsPerMicron])}]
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
