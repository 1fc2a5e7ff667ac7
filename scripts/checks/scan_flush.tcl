# usage: ERAT_NETLIST=netlist.v [ERAT_WORK=folder] openroad -exit -no_init -threads 2 scan_flush.tcl

set chains 16
set shift_period 10
set extra_bits 64

proc fail {message} {
    puts "scan_flush: FAIL $message"
    exit 1
}

if {![info exists ::env(ERAT_NETLIST)]} { fail "ERAT_NETLIST names no netlist" }
set shown $::env(ERAT_NETLIST)
set netlist [file normalize $shown]
if {![file readable $netlist]} { fail "cannot read $shown" }
set root [file normalize [file join [file dirname [info script]] ../..]]
set work [file normalize [expr {[info exists ::env(ERAT_WORK)] ? $::env(ERAT_WORK) : "$root/build/checks/scan_flush"}]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/asap7_7m"}]
set kit [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
file mkdir $work

# netlist
suppress_message ORD 2011
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
lappend lefs $kit/lef/fakeram7_256x256.lef $kit/lef/fakeram_256x64.lef
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
}
if {[catch {read_verilog $netlist; link_design erat} message]} { fail "reading $shown: $message" }
set block [ord::get_db_block]

foreach port {scan_enable core_clk fabric_clk} {
    if {[$block findBTerm $port] eq "NULL"} { fail "no port $port" }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] eq "NULL"} { fail "no port $port" }
    }
}

# scan flops
# Every flop must be a scan flop. ASAP7's only positive-edge scan flop is
# the SDFH, whose QN output inverts the bit it shifts. Spare flops
# (spare_<group>_flop_<k>) have SE tied low and must lie on no chain, so
# they are counted apart.
proc spare_flop {name} { return [string match spare_*_flop_* $name] }

set flops 0
set spares 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
        if {![string match SDFH* [$master getName]]} { fail "[$inst getName] is a [$master getName], not an SDFH" }
        if {[spare_flop [$inst getName]]} {
            incr spares
        } else {
            incr flops
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {$flops == 0} { fail "$shown has no scan flops ([llength $plain] flops and latches without scan)" }
if {[llength $plain]} { fail "[llength $plain] storage cells without scan, such as [lindex $plain 0]" }

proc inverting {master} { return [regexp {^(INV|CKINVDC)} $master] }
proc repeater {master} { return [regexp {^(BUF|HB\d|INV|CKINVDC)} $master] }

# chain ends reached from a net, through buffers and inverters
proc reach {net inversions depth} {
    set found {}
    if {$net eq "NULL" || $depth > 32} { return $found }
    foreach term [$net getBTerms] {
        if {[string match {scan_out\[*} [$term getName]]} { lappend found [list port $term $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[repeater $master]} {
            set next [expr {$inversions + [inverting $master]}]
            lappend found {*}[reach [[$inst findITerm Y] getNet] $next [expr {$depth + 1}]]
        }
    }
    return $found
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[repeater $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# trace
# Each chain is followed from scan_in through SI pins to scan_out. The
# polarity counts one inversion for each flop and each inverter.
set seen [dict create]
set lengths {}
set parities {}
set channel [open $work/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set domain [expr {$chain == 15 ? "fabric_clk" : "core_clk"}]
    set ends [reach [[$block findBTerm "scan_in\[$chain\]"] getNet] 0 0]
    set length 0
    set inversions 0
    set last "scan_in\[$chain\]"
    while 1 {
        if {[llength $ends] == 0} {
            if {$length == 0} { fail "scan_in\[$chain\] reaches no scan flop: $shown has no stitched chains" }
            fail "chain $chain breaks after flop $length, $last: its QN reaches no SI pin and no scan_out"
        }
        if {[llength $ends] > 1} {
            set names [lmap end $ends {[lindex $end 1] getName}]
            fail "chain $chain forks after $last into [join $names {, }]"
        }
        lassign [lindex $ends 0] kind object link
        incr inversions $link
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} { fail "chain $chain leaves on [$object getName]" }
            break
        }
        set name [$object getName]
        if {[spare_flop $name]} { fail "chain $chain holds spare flop $name after $last" }
        if {[dict exists $seen $name]} { fail "chain $chain reaches $name a second time" }
        dict set seen $name $chain
        set clock [clock_port [[$object findITerm CLK] getNet]]
        if {$clock ne $domain} { fail "chain $chain holds $name, clocked by [expr {$clock eq {} ? {no clock port} : $clock}], not $domain" }
        incr length
        incr inversions
        set last $name
        set ends [reach [[$object findITerm QN] getNet] 0 0]
    }
    lappend lengths $length
    lappend parities [expr {$inversions % 2}]
    puts $channel "chain $chain length $length inversions $inversions clock $domain last $last"
}
close $channel
if {[dict size $seen] != $flops} { fail "[expr {$flops - [dict size $seen]}] of $flops scan flops lie on no chain" }
puts "scan_flush: $spares spare flops, on no chain"

# cell models
# The kit's models are its RVT set, and the LVT and SLVT cells take copies
# under their own names. Each flop output is delayed by 10 ps so that no
# flop clocked late on the zero-delay tree takes its neighbour's new bit.
set models {}
foreach path [glob -nocomplain $kit/verilog/stdcell/asap7sc7p5t_*.v] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[string match *SEQ* [file tail $path]]} {
        if {![regsub -all {\mbuf \((QN?), } $text {buf #(0.010) (\1, } text]} { fail "no flop outputs in $path" }
    }
    lappend models [list [file rootname [file tail $path]] $text]
}
set handle [open $kit/verilog/stdcell/empty.v]
lappend models [list physical [read $handle]]
close $handle
if {[llength $models] < 6} { fail "kit cell models missing under $kit/verilog/stdcell" }
set sources {}
foreach model $models {
    lassign $model name text
    foreach flavor {R L SL} {
        set path $work/cells_${name}_$flavor.v
        set handle [open $path w]
        puts $handle [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavor"]
        close $handle
        lappend sources $path
    }
}

# macro models, without the specify block that Icarus rejects
foreach macro {fakeram7_256x256 fakeram_256x64} {
    set handle [open $kit/verilog/$macro.v]
    set text [read $handle]
    close $handle
    if {![regsub {\n\s*specify\M.*\mendspecify} $text "\n" text]} { fail "unexpected layout of $macro.v" }
    set handle [open $work/$macro.v w]
    puts $handle $text
    close $handle
    lappend sources $work/$macro.v
}

# stimulus
# Each chain gets its own random pattern, 64 bits longer than the chain.
set cycles 0
set patterns {}
for {set chain 0} {$chain < $chains} {incr chain} {
    expr {srand(7919 * ($chain + 1))}
    set bits {}
    for {set i 0} {$i < [lindex $lengths $chain] + $extra_bits} {incr i} { lappend bits [expr {int(rand() * 2)}] }
    lappend patterns $bits
    set cycles [expr {max($cycles, [llength $bits] + [lindex $lengths $chain] + 1)}]
}
set handle [open $work/stimulus.txt w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set word ""
    for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
        set bit [lindex $patterns $chain $cycle]
        append word [expr {$bit eq "" ? 0 : $bit}]
    }
    puts $handle $word
}
close $handle

# testbench
set connections {}
set ports [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)} [$term getName] -> base
    dict set ports $base [$term getIoType]
}
dict for {port direction} $ports {
    switch -- $port {
        core_clk - fabric_clk - scan_in - scan_out { lappend connections ".$port\($port\)" }
        scan_enable { lappend connections ".scan_enable(1'b1)" }
        core_rst_n - fabric_rst_n { lappend connections ".$port\(1'b1\)" }
        default {
            if {$direction eq "INPUT"} { lappend connections ".$port\('0\)" } else { lappend connections ".$port\(\)" }
        }
    }
}
set half [expr {$shift_period / 2.0}]
set handle [open $work/scan_flush_tb.v w]
puts $handle "`timescale 1ns / 1ps
module scan_flush_tb;
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg \[$chains-1:0\] scan_in = '0;
  wire \[$chains-1:0\] scan_out;
  reg \[$chains-1:0\] stimulus \[0:$cycles-1\];
  integer cycle;

  erat dut (
    [join $connections ",\n    "]
  );

  always #$half core_clk = ~core_clk;
  always #$half fabric_clk = ~fabric_clk;

  initial begin
    \$readmemb(\"$work/stimulus.txt\", stimulus);
    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      \$display(\"S %0d %b\", cycle, scan_out);
      scan_in = stimulus\[cycle\];
    end
    \$finish;
  end
endmodule"
close $handle

# simulation
set image $work/scan_flush_tb.vvp
if {[catch {exec iverilog -g2012 -s scan_flush_tb -o $image {*}$sources $netlist $work/scan_flush_tb.v 2> $work/compile.log} message]} {
    set errors [lsearch -all -inline -not [split [exec cat $work/compile.log] "\n"] {*sorry: ifnone*}]
    puts [join [lrange $errors 0 20] "\n"]
    fail "Icarus could not compile the netlist, see $work/compile.log"
}
if {[catch {exec timeout 3600 vvp -n $image > $work/simulate.log 2>@1} message]} {
    fail "vvp did not finish: $message"
}

# judgement
set samples [dict create]
set handle [open $work/simulate.log]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^S (\d+) ([01xzXZ]+)$} $line -> cycle word]} { dict set samples $cycle $word }
}
close $handle
if {[dict size $samples] != $cycles} { fail "the simulation gave [dict size $samples] of $cycles cycles, see $work/simulate.log" }

set wrong 0
set summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [lindex $lengths $chain]
    set parity [lindex $parities $chain]
    set bits [lindex $patterns $chain]
    set errors 0
    for {set i 0} {$i < [llength $bits]} {incr i} {
        set word [dict get $samples [expr {$i + $length}]]
        set seen_bit [string index $word [expr {$chains - 1 - $chain}]]
        if {$seen_bit ne [expr {[lindex $bits $i] ^ $parity}]} { incr errors }
    }
    if {$errors} {
        puts "scan_flush: chain $chain, $length flops, [expr {$parity ? {inverted} : {true}}]: $errors of [llength $bits] bits wrong at scan_out\[$chain\]"
        incr wrong
    }
    lappend summary "$chain:$length[expr {$parity ? {i} : {}}]"
}

set verdict [expr {$wrong ? "FAIL" : "PASS"}]
puts "scan_flush: $verdict [expr {$chains - $wrong}] of $chains chains flushed with their traced delay and polarity, $flops flops (chain:length, i inverted: [join $summary { }]), target all $chains"
exit [expr {$wrong ? 1 : 0}]
