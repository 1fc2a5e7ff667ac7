# usage: openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl
# environment: ERAT_ODB (the database), ERAT_STAGE (floorplan or place),
# ERAT_SETTINGS (the flow's printed settings)

set failures 0
set stage $::env(ERAT_STAGE)

proc fail {message} {
    global failures
    incr failures
    puts "check_floorplan: FAIL $message"
}

proc note {message} {
    puts "check_floorplan: $message"
}

# targets
set utilization_target 46.0
set utilization_tolerance 1.0
set aspect_target 1.2
set aspect_tolerance 0.005
set channel_min 20.0
set row_min 14.0
set slvt_max 35.0

# spare cells: the pitch, which is also the reach bound, is the
# specification's 30 um (section Spare cells). it is not read from
# ERAT_SPARE_PITCH, the placer's own setting, so that a reserve placed at a
# wider pitch fails here instead of passing at its own pitch
set spare_pitch 30.0
# kind, master and count of one group, in the order of the row
set spare_mix {
    tie TIELOx1_ASAP7_75t_L 1
    inv INVx1_ASAP7_75t_L 2
    buf2 BUFx2_ASAP7_75t_L 1
    buf4 BUFx4_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2 NOR2x1_ASAP7_75t_L 3
    aoi21 AOI21x1_ASAP7_75t_L 2
    oai21 OAI21x1_ASAP7_75t_L 2
    xor2 XOR2x1_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 1
}

# flow settings
set settings [dict create]
set channel [open $::env(ERAT_SETTINGS) r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^([A-Z0-9_]+):\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $channel
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $key]} { fail "setting $key was not printed" }
}
foreach {key expected} {MAX_ROUTING_LAYER M7 MIN_ROUTING_LAYER M2 NUM_CORES 8} {
    if {![dict exists $settings $key]} {
        fail "setting $key was not printed"
    } elseif {[dict get $settings $key] ne $expected} {
        fail "setting $key is [dict get $settings $key], not $expected"
    }
}
if {[dict exists $settings MIN_CLK_ROUTING_LAYER] && [dict get $settings MIN_CLK_ROUTING_LAYER] ni {M2 M3 M4 M5 M6 M7}} {
    fail "clock routing starts on [dict get $settings MIN_CLK_ROUTING_LAYER]"
}
if {![dict exists $settings ASAP7_USE_VT] || [lindex [dict get $settings ASAP7_USE_VT] 0] ne "LVT"} {
    fail "LVT is not the first threshold flavour"
}

read_db $::env(ERAT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global unit
    return [expr {$value / double($unit)}]
}

# layers
set top [$tech findLayer M7]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        fail "routing layer [$layer getName] above M7 in the technology"
    }
    if {[$layer getName] in {M8 M9 V7 V8}} { fail "layer [$layer getName] in the technology" }
}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        fail "tracks on [[$grid getTechLayer] getName]"
    }
}

# outline
# the aspect is the die's, which the abstract gives the chip as its size
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set width [um [$core dx]]
set height [um [$core dy]]
note [format "die %.3f x %.3f um, aspect %.4f, area %.1f um2, core %.3f x %.3f um" $die_width $die_height $aspect \
    [expr {$die_width * $die_height}] $width $height]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail [format "die aspect %.4f, target %.1f +- %.3f" $aspect $aspect_target $aspect_tolerance]
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
    fail "core outside the die"
}

# utilization
# cells (taps included) and macros over the core. at the floorplan stage it
# is held to the starting target. after placement it is reported
set cell_area 0.0
set macro_area 0.0
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
note [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
if {$stage eq "floorplan" && abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.2f%%, target %.0f%% +- %.1f" $utilization $utilization_target $utilization_tolerance]
}
set slvt_share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
note [format "SLVT %d of %d cells (%.1f%%)" $slvt $logic $slvt_share]
if {$slvt_share > $slvt_max} { fail [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_max] }

# macros
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
set bank0 {}
set bank1 {}
set backtag {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256"} {
        set name [$inst getName]
        if {[string match *bank0* $name]} {
            regexp {bank0(.*)$} $name -> rest
        } elseif {[string match *bank1* $name]} {
            regexp {bank1(.*)$} $name -> rest
        } else {
            fail "$name is in neither bank"
            continue
        }
        regexp {(\d+)} $rest -> index
        set entry [list [scan $index %d] $inst]
        if {[string match *bank0* $name]} { lappend bank0 $entry } else { lappend bank1 $entry }
    } elseif {$master eq "fakeram_256x64"} {
        lappend backtag $inst
    } elseif {[[$inst getMaster] isBlock]} {
        fail "unexpected macro [$inst getName] ($master)"
    }
}
if {[llength $bank0] < 3 || [llength $bank0] != [llength $bank1]} {
    fail "banks hold [llength $bank0] and [llength $bank1] macros"
}
if {[llength $backtag] != 1} { fail "[llength $backtag] back-tag macros" }

# a macro mirrored about the x axis keeps its pins on the M4 tracks only
# off the row grid, so its pins are held to the tracks instead
proc on_grids {inst} {
    global core die site_width row_height m4_origin m4_pitch
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width} { fail "[$inst getName] off the site grid in x" }
    if {[$inst getOrient] ni {MX R180} && ([$box yMin] - [$core yMin]) % $row_height} {
        fail "[$inst getName] off the row grid in y"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch} {
            fail "[$inst getName] pin [[$iterm getMTerm] getName] off the M4 tracks"
        }
        break
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}

foreach {bank entries orientation} [list 0 $bank0 R0 1 $bank1 MX] {
    set entries [lsort -integer -index 0 $entries]
    set previous_east ""
    foreach entry $entries {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        on_grids $inst
        if {[$inst getOrient] ne $orientation} {
            fail "[$inst getName] is [$inst getOrient], not $orientation (pins west)"
        }
        if {$bank == 0 && [$box yMin] != [$core yMin]} {
            fail "[$inst getName] is not flush with the south core edge"
        }
        if {$bank == 1 && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $row_height)} {
            fail "[$inst getName] is not flush with the north core edge"
        }
        if {$previous_east ne ""} {
            set gap [um [expr {[$box xMin] - $previous_east}]]
            if {$gap < $channel_min || $gap >= $channel_min + [um $site_width]} {
                fail [format "channel west of %s is %.3f um" [$inst getName] $gap]
            }
        }
        set previous_east [$box xMax]
    }
    set last [lindex $entries end 1]
    set east_gap [expr {[$core xMax] - [[$last getBBox] xMax]}]
    if {$east_gap < 0 || $east_gap >= $site_width} {
        fail "[$last getName] is not flush with the east core edge"
    }
}

# back-tag: upright in the west band at its middle, pins facing east
set band_east ""
if {[llength $bank0]} {
    set first [lindex [lsort -integer -index 0 $bank0] 0 1]
    set band_east [expr {[[$first getBBox] xMin] - round($channel_min * $unit)}]
}
foreach inst $backtag {
    set box [$inst getBBox]
    on_grids $inst
    if {[$inst getOrient] ne "MY"} { fail "back-tag is [$inst getOrient], not MY (pins east)" }
    if {[$box getDY] < [$box getDX]} { fail "back-tag is not upright" }
    if {$band_east ne "" && ([$box xMax] > $band_east || $band_east - [$box xMax] >= 2 * $site_width)} {
        fail "back-tag is not against the east side of the west band"
    }
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($centre - $middle) > round(2.16 * $unit)} { fail "back-tag is not at the middle of the west band" }
}

# keep-outs
# no row shorter than 14 um (it would have no tap), and no cell inside a
# macro's halo
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $unit)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $unit)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $row_min} { fail "row [$row getName] is [um [$box dx]] um long" }
}
set keepouts {}
foreach inst [concat [lmap e $bank0 {lindex $e 1}] [lmap e $bank1 {lindex $e 1}] $backtag] {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            if {$intruders < 5} { fail "[$inst getName] inside the keep-out of $name" }
            incr intruders
        }
    }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells inside keep-outs" }

# pins
proc pin_side {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

proc expected_side {name} {
    switch -glob $name {
        core_clk - core_rst_n - lookup* - segment_inval* - scan_* { return west }
        fabric_* { return east }
        walk_* { return north }
    }
    return ""
}

set sides {west {M4 M6} east {M4 M6} north {M5}}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set walker_x {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins]} { fail "port $name has no pin"; continue }
    foreach pin $pins {
        if {[$pin getPlacementStatus] eq "NONE"} { fail "port $name is not placed"; continue }
        foreach box [$pin getBoxes] {
            set side [pin_side $box]
            set layer [[$box getTechLayer] getName]
            set expected [expected_side $name]
            if {$side ne $expected} { fail "port $name on the $side edge, not $expected" }
            if {$expected ne "" && $layer ni [dict get $sides $expected]} {
                fail "port $name on $layer, not [join [dict get $sides $expected] { or }]"
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[string match lookup0_* $name] && $y > $middle_y} { fail "port $name in the north half" }
            if {[string match lookup1_* $name] && $y < $middle_y} { fail "port $name in the south half" }
            if {[string match walk_* $name]} { lappend walker_x [expr {([$box xMin] + [$box xMax]) / 2}] }
        }
    }
}
if {[llength $walker_x]} {
    set spread [expr {double([tcl::mathfunc::max {*}$walker_x] - [tcl::mathfunc::min {*}$walker_x]) / [$core dx]}]
    note [format "walker pins span %.0f%% of the core width" [expr {100 * $spread}]]
    if {$spread < 0.8} { fail [format "walker pins span only %.0f%% of the north edge" [expr {100 * $spread}]] }
}

# M7 reservation and supply straps
# tracks at x = 0.016 + 0.064 n um, n divisible by 3, are the top level's:
# each must carry a blockage over the die height and no shape of any net
set m7 $top
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin count step
if {$origin != round(0.016 * $unit) || $step != round(0.064 * $unit)} {
    fail "M7 tracks at [um $origin] + [um $step] n"
}
set half [expr {[$m7 getWidth] / 2}]

proc reserved_hit {x1 x2} {
    global origin step half
    set n [expr {int(floor(double($x1 + $half - $origin) / $step))}]
    for {} {$origin + $n * $step - $half < $x2} {incr n} {
        if {$n % 3 == 0 && $origin + $n * $step + $half > $x1} { return $n }
    }
    return ""
}

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - $origin) % $step == 0} { dict set blocked [expr {($centre - $origin) / $step}] 1 }
}
set missing 0
for {set n 0} {$origin + $n * $step + $half <= [$die xMax]} {incr n 3} {
    if {![dict exists $blocked $n]} { incr missing }
}
if {$missing} { fail "$missing reserved M7 tracks without a full-height blockage" }

set shapes 0
set straps {VDD {} VSS {}}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer ne "M7"} continue
            set n [reserved_hit [$box xMin] [$box xMax]]
            if {$n ne ""} {
                if {$shapes < 5} { fail "[$net getName] has a shape on reserved M7 track $n" }
                incr shapes
            }
            if {![$box isVia] && [$net getName] in {VDD VSS}} {
                dict lappend straps [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [odb::getWireShapes $wire] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] ne "M7"} continue
            set n [reserved_hit [$shape xMin] [$shape xMax]]
            if {$n ne ""} {
                if {$shapes < 5} { fail "[$net getName] routes on reserved M7 track $n" }
                incr shapes
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            set n [reserved_hit [$box xMin] [$box xMax]]
            if {$n ne ""} {
                if {$shapes < 5} { fail "pin [$term getName] on reserved M7 track $n" }
                incr shapes
            }
        }
    }
}
if {$shapes > 5} { fail "[expr {$shapes - 5}] more shapes on reserved M7 tracks" }

dict for {net boxes} $straps {
    set full 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x2 - $x1 != [$m7 getWidth]} { fail "$net M7 strap at [um $x1] is [um [expr {$x2 - $x1}]] um wide" }
        if {$y1 == [$die yMin] && $y2 == [$die yMax]} { incr full }
    }
    note "$net: [llength $boxes] M7 straps, $full reach both the north and the south die edge"
    if {![llength $boxes]} { fail "$net has no M7 straps" }
    if {$full != [llength $boxes]} { fail "[expr {[llength $boxes] - $full}] $net M7 straps stop short of a fed edge" }
}
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { fail "no $name supply pin"; continue }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} { fail "$name pin on [[$box getTechLayer] getName]" }
        }
    }
}

# scan
# spare flops have SE tied low and belong to no chain, so they are counted
# apart and checked with the spare cells
proc spare_flop {inst} { return [string match spare_*_flop_* [$inst getName]] }

set plain 0
set scan 0
set spare_flops 0
set enable_net [[$block findBTerm scan_enable] getNet]
set open_enable 0
set open_input 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { incr plain }
    if {![string match SDFH* $master]} continue
    if {[spare_flop $inst]} { incr spare_flops; continue }
    incr scan
    if {[[$inst findITerm SE] getNet] ne $enable_net} { incr open_enable }
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_input }
}
note "$scan scan flops, $plain flops without scan, $spare_flops spare flops"
if {$plain} { fail "$plain flops were not replaced by scan flops" }
if {$open_enable} { fail "$open_enable scan flops without scan_enable on SE" }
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
        set inputs [lsearch -all -inline -not [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : ""}}] ""]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# what drives a net, through buffers and inverters: a port or a scan flop
proc trace_back {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match SDFH* [[$driver getMaster] getName]]} { return [list flop $driver] }
        set inputs [lsearch -all -inline -not [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : ""}}] ""]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# chains
# each chain is walked back from scan_out through SI to scan_in. chain 15
# must hold only fabric flops and chains 0 to 14 only core flops, and no
# chain may end on a synchronizer's first stage
if {$stage eq "place"} {
    if {$open_input} { fail "$open_input scan flops with SI open" }
    set chained 0
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set domain [expr {$chain == 15 ? "fabric_clk" : "core_clk"}]
        lassign [trace_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind flop
        if {$kind ne "flop"} { fail "scan_out\[$chain\] is not driven by a scan flop"; lappend lengths 0; continue }
        if {[string match *first_stage* [$flop getName]]} {
            fail "chain $chain ends on synchronizer first stage [$flop getName]"
        }
        set length 0
        set steps 0
        set wrong 0
        while 1 {
            incr steps
            if {[spare_flop $flop]} {
                fail "chain $chain holds spare flop [$flop getName]"
            } else {
                incr length
            }
            if {[clock_root [[$flop findITerm CLK] getNet]] ne $domain} { incr wrong }
            lassign [trace_back [[$flop findITerm SI] getNet]] kind source
            if {$kind eq "port" && $source eq "scan_in\[$chain\]"} break
            if {$kind ne "flop" || $steps > $scan + $spare_flops} { fail "chain $chain does not reach scan_in\[$chain\]"; break }
            set flop $source
        }
        if {$wrong} { fail "chain $chain holds $wrong flops outside $domain" }
        lappend lengths $length
        incr chained $length
    }
    note "chain lengths $lengths"
    if {$chained != $scan} { fail "[expr {$scan - $chained}] scan flops are on no chain" }
}

# spare cells
# at the place stage every group of the reserve must be whole, fixed, tied
# low at its inputs and open at its outputs. the groups expected are counted
# from the rows as the flow lays them out: rows with one x extent that adjoin
# form a rectangle, and a rectangle at least a group wide holds
# ceil(width / pitch) by ceil(height / pitch) groups
proc spare_rectangles {} {
    global block row_height
    set by_extent {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend by_extent "[$box xMin] [$box xMax]" [$box yMin]
    }
    set rectangles {}
    dict for {extent ys} $by_extent {
        lassign $extent x1 x2
        set start ""
        foreach y [lsort -integer $ys] {
            if {$start ne "" && $y != $end} {
                lappend rectangles [list $x1 $start $x2 $end]
                set start ""
            }
            if {$start eq ""} { set start $y }
            set end [expr {$y + $row_height}]
        }
        lappend rectangles [list $x1 $start $x2 $end]
    }
    return $rectangles
}

# the largest Manhattan distance from a point of the row x1 to x2 at height
# y to the nearest group span {a b height}. between two span ends each
# distance is flat or has slope 1 or -1, so the nearest of them peaks where
# the nearest rising and falling ones cross
proc spare_farthest {x1 x2 y spans} {
    set far 1e15
    set points [list $x1 $x2]
    foreach span $spans {
        lassign $span a b height
        foreach x [list $a $b] {
            if {$x > $x1 && $x < $x2} { lappend points $x }
        }
    }
    set points [lsort -integer -unique $points]
    set worst -1
    set where $x1
    foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
        set rising $far
        set falling $far
        set flat $far
        foreach span $spans {
            lassign $span a b height
            set dy [expr {abs($y - $height)}]
            if {$b <= $p} {
                set rising [expr {min($rising, $dy + $p - $b)}]
            } elseif {$a >= $q} {
                set falling [expr {min($falling, $dy + $a - $p)}]
            } else {
                set flat [expr {min($flat, $dy)}]
            }
        }
        set t [expr {max(0.0, min(double($q - $p), ($falling - $rising) / 2.0))}]
        set value [expr {min($rising + $t, $falling - $t, $flat)}]
        if {$value > $worst} {
            set worst $value
            set where [expr {$p + $t}]
        }
    }
    return [list $worst $where]
}

proc some {items} {
    set shown [join [lrange [lsort -dictionary $items] 0 2] {, }]
    if {[llength $items] > 3} { append shown ", ..." }
    return $shown
}

if {$stage eq "place"} {
    set spare_kinds [dict create]
    set spare_width 0
    set per_group 0
    foreach {kind master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { fail "no master $master_name for the spare $kind"; continue }
        dict set spare_kinds $kind [list $master_name $count]
        incr spare_width [expr {$count * [$master getWidth]}]
        if {$kind ne "tie"} { incr per_group $count }
    }

    # groups the rows call for
    set pitch [expr {round($spare_pitch * $unit)}]
    set expected 0
    set shares {}
    foreach rectangle [spare_rectangles] {
        lassign $rectangle x1 y1 x2 y2
        if {$x2 - $x1 < $spare_width} continue
        set columns [expr {max(1, int(ceil(double($x2 - $x1) / $pitch)))}]
        set rows [expr {max(1, int(ceil(double($y2 - $y1) / $pitch)))}]
        lappend shares [list $x1 $y1 $x2 $y2 $columns $rows]
        incr expected [expr {$columns * $rows}]
    }
    set rectangles [llength $shares]

    # cells
    set members [dict create]
    set by_master [dict create]
    set unfixed {}
    set untied {}
    set driving {}
    set loose_gates {}
    set loose_nets {}
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[regexp {^spare_tie_(\d+)$} $name -> group]} {
            set kind tie
            set index 0
        } elseif {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
            fail "$name is not named as a spare cell"
            continue
        }
        set group [scan $group %d]
        if {![dict exists $spare_kinds $kind]} { fail "$name is of no spare kind"; continue }
        lassign [dict get $spare_kinds $kind] master_name count
        set master [$inst getMaster]
        if {[$master getName] ne $master_name} { fail "$name is a [$master getName], not $master_name" }
        if {$index >= $count} { fail "$name is beyond the $count $kind cells of a group" }
        dict lappend members $group [list $kind $inst]
        dict incr by_master [$master getName]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend unfixed "$name ([$inst getPlacementStatus])" }
        if {$kind ne "flop" && ![$inst isDoNotTouch]} { lappend loose_gates $name }
        if {$kind eq "flop"} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
            if {$root ne ""} { fail "spare flop $name is clocked from $root" }
        }
    }

    # groups
    set spans {}
    set missing {}
    set incomplete {}
    set scattered {}
    set last $expected
    foreach group [dict keys $members] { set last [expr {max($last, $group + 1)}] }
    for {set group 0} {$group < $last} {incr group} {
        if {![dict exists $members $group]} {
            lappend missing $group
            continue
        }
        set found [dict create]
        set lefts {}
        set rights {}
        set ys {}
        set cells_width 0
        foreach member [dict get $members $group] {
            lassign $member kind inst
            dict incr found $kind
            set box [$inst getBBox]
            lappend lefts [$box xMin]
            lappend rights [$box xMax]
            lappend ys [$box yMin]
            incr cells_width [$box getDX]
        }
        set x1 [tcl::mathfunc::min {*}$lefts]
        set x2 [tcl::mathfunc::max {*}$rights]
        foreach {kind master_name count} $spare_mix {
            set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
            if {$have != $count} { lappend incomplete "group $group has $have of $count $kind" }
        }

        # the tie drives the group's net, which every other input takes
        set net "NULL"
        set tie [$block findInst spare_tie_$group]
        if {$tie ne "NULL"} {
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
        }
        if {$net eq "NULL"} {
            fail "spare group $group has no tie net"
        } else {
            if {![$net isDoNotTouch]} { lappend loose_nets [$net getName] }
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {$name ne "spare_tie_$group" && ![string match spare_${group}_* $name]} {
                    fail "tie net [$net getName] of spare group $group reaches $name"
                }
            }
            if {[llength [$net getBTerms]]} { fail "tie net [$net getName] of spare group $group reaches a port" }
        }
        foreach member [dict get $members $group] {
            lassign $member kind inst
            if {$kind eq "tie"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                    if {$net eq "NULL" || [$iterm getNet] ne $net} { lappend untied $pin }
                } elseif {[$iterm getNet] ne "NULL"} {
                    lappend driving "$pin on [[$iterm getNet] getName]"
                }
            }
        }

        if {[llength [lsort -unique $ys]] != 1 || $x2 - $x1 != $cells_width} {
            lappend scattered $group
        } else {
            lappend spans [list $x1 $x2 [expr {[lindex $ys 0] + $row_height / 2}]]
        }
    }

    set types {}
    set counts {}
    foreach {kind master_name count} $spare_mix {
        set have [expr {[dict exists $by_master $master_name] ? [dict get $by_master $master_name] : 0}]
        lappend types "[regsub {_ASAP7_75t_.*} $master_name {}] $have"
        lappend counts $master_name $have [expr {$expected * $count}]
    }
    note [format "spare reserve: %d groups of %d cells and a tie, %d expected from %d rectangles at %.1f um pitch" \
        [dict size $members] $per_group $expected $rectangles $spare_pitch]
    if {[info exists ::env(ERAT_SPARE_PITCH)] && $::env(ERAT_SPARE_PITCH) != $spare_pitch} {
        note [format "ERAT_SPARE_PITCH is %s um; the check holds the specified %.1f um" $::env(ERAT_SPARE_PITCH) $spare_pitch]
    }
    note "spare cells by type: [join $types {, }]"
    note [format "spare area %.1f um2, %.2f%% of the cell area, %.2f points of utilization" \
        $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] \
        [expr {100.0 * $spare_area / ($width * $height)}]]
    foreach {master_name have want} $counts {
        if {$have != $want} { fail "$have spare $master_name, $expected groups call for $want" }
    }
    if {[dict size $members] != $expected} { fail "[dict size $members] spare groups, the rows call for $expected" }
    if {[llength $missing]} { fail "missing spare groups ([llength $missing]): [some $missing]" }
    foreach line [lrange $incomplete 0 4] { fail "spare $line" }
    if {[llength $incomplete] > 5} { fail "[expr {[llength $incomplete] - 5}] more spare kinds short or over" }
    if {[llength $scattered]} { fail "spare groups not abutted in one row: [some $scattered]" }
    if {[llength $unfixed]} { fail "[llength $unfixed] spare cells not FIRM: [some $unfixed]" }
    if {[llength $untied]} { fail "[llength $untied] spare inputs off their group's tie net: [some $untied]" }
    if {[llength $driving]} { fail "[llength $driving] spare outputs not open: [some $driving]" }
    if {[llength $loose_gates]} { fail "[llength $loose_gates] spare gates or ties without dont_touch: [some $loose_gates]" }
    if {[llength $loose_nets]} { fail "[llength $loose_nets] spare tie nets without dont_touch: [some $loose_nets]" }

    # offset of each group from the centre of the share that holds it
    set offset_x 0.0
    set offset_y 0.0
    foreach span $spans {
        lassign $span a b middle
        set centre [expr {($a + $b) / 2.0}]
        foreach share $shares {
            lassign $share x1 y1 x2 y2 columns rows
            if {$centre < $x1 || $centre > $x2 || $middle < $y1 || $middle > $y2} continue
            set share_width [expr {double($x2 - $x1) / $columns}]
            set share_height [expr {double($y2 - $y1) / $rows}]
            set i [expr {min($columns - 1, int(($centre - $x1) / $share_width))}]
            set j [expr {min($rows - 1, int(($middle - $y1) / $share_height))}]
            set offset_x [expr {max($offset_x, abs($centre - $x1 - ($i + 0.5) * $share_width))}]
            set offset_y [expr {max($offset_y, abs($middle - $y1 - ($j + 0.5) * $share_height))}]
            break
        }
    }
    if {[llength $spans]} {
        note [format "largest offset of a group from the centre of its share: %.3f um in x, %.3f um in y" \
            [um $offset_x] [um $offset_y]]
    }

    # reach
    # each group covers the centre of its share of a rectangle, at most a
    # pitch square, so no point of it is more than half a pitch away in x
    # and in y
    set reach_bound [expr {$spare_pitch * $unit}]
    if {![llength $spans]} {
        fail "no whole spare group, so no reach"
    } else {
        set reach -1
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set near {}
            foreach span $spans {
                if {abs([lindex $span 2] - $y) <= $reach_bound} { lappend near $span }
            }
            # a group beyond the bound in y matters only where the row fails
            lassign [spare_farthest [$box xMin] [$box xMax] $y $near] distance x
            if {$distance > $reach_bound} {
                lassign [spare_farthest [$box xMin] [$box xMax] $y $spans] distance x
            }
            if {$distance > $reach} {
                set reach $distance
                set reach_at [list $x $y]
            }
        }
        set reach_text [format "%.3f um at (%.3f, %.3f) um" [um $reach] [um [lindex $reach_at 0]] [um [lindex $reach_at 1]]]
        note [format "farthest row point from a spare group: %s, bound %.1f um" $reach_text $spare_pitch]
        if {$reach > $reach_bound} {
            fail [format "a row point lies %s from the nearest spare group, over the %.1f um bound" $reach_text $spare_pitch]
        }
    }
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
