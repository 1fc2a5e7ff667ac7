# usage: ERAT_ODB=4_cts.odb ERAT_CASE_OUT=out.odb openroad -exit -no_init late_sink.tcl
# Puts six delay cells in front of the clock pin of one core_clk scan flop,
# which clock_tree must see as skew and insertion delay.

read_db $::env(ERAT_ODB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set port_net [[$block findBTerm core_clk] getNet]

set flop ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && $net ne $port_net && [string match *core* [$net getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} { error "late_sink: no scan flop on a core_clk tree net" }

set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 6} {incr stage} {
    set cell [odb::dbInst_create $block $delay "late_sink_delay_$stage"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "late_sink_clock_$stage"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
}
$pin connect $net

write_db $::env(ERAT_CASE_OUT)
puts "late_sink: six delay cells before [$flop getName]/CLK"
