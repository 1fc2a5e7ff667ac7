# usage: ERAT_NETLIST=stitched.v ERAT_CASE=link|enable|spare ERAT_CASE_OUT=out.v
#        openroad -exit -no_init break_chain.tcl
# Damages the second flop of chain 3. A broken link leaves its SI on a net
# without a driver, which the trace must report. A tied enable holds its SE
# low, which only the shift simulation can see. A spare flop put in the
# chain ahead of it shifts correctly, so only the trace can reject it.

set root [file normalize [file join [file dirname [info script]] ../../..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/asap7_7m"}]
set kit [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $kit/lef/fakeram7_256x256.lef
read_lef $kit/lef/fakeram_256x64.lef
read_verilog $::env(ERAT_NETLIST)
link_design erat
set block [ord::get_db_block]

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

set first [next_flop [[$block findBTerm "scan_in\[3\]"] getNet]]
if {$first eq ""} { error "break_chain: chain 3 is not stitched" }
set second [next_flop [[$first findITerm QN] getNet]]
if {$second eq ""} { error "break_chain: chain 3 ends after one flop" }

switch $::env(ERAT_CASE) {
    link {
        set pin [$second findITerm SI]
        $pin disconnect
        $pin connect [odb::dbNet_create $block broken_scan_link]
    }
    enable {
        set pin [$second findITerm SE]
        $pin disconnect
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] broken_scan_enable_tie]
        set net [odb::dbNet_create $block broken_scan_enable]
        [$tie findITerm L] connect $net
        $pin connect $net
    }
    spare {
        set spare ""
        foreach inst [$block getInsts] {
            if {[string match spare_*_flop_* [$inst getName]]} { set spare $inst; break }
        }
        if {$spare eq ""} { error "break_chain: the netlist has no spare flop" }
        set link [[$first findITerm QN] getNet]
        set pin [$second findITerm SI]
        $pin disconnect
        foreach {name net} [list SI $link SE [[$block findBTerm scan_enable] getNet] CLK [[$second findITerm CLK] getNet]] {
            [$spare findITerm $name] disconnect
            [$spare findITerm $name] connect $net
        }
        set net [odb::dbNet_create $block spare_scan_link]
        [$spare findITerm QN] connect $net
        $pin connect $net
        set second $spare
    }
    default { error "break_chain: ERAT_CASE is link, enable or spare" }
}

write_verilog $::env(ERAT_CASE_OUT)
puts "break_chain: $::env(ERAT_CASE) of [$second getName] on chain 3"
