# usage: openroad -exit -no_init -threads 1 check.tcl
# environment: PLATFORM_DIR, KIT_DIR, TOP_LAYER

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set top_layer $::env(TOP_LAYER)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "check: FAIL $message"
}

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram7_256x256.lef
read_lef $kit/lef/fakeram_256x64.lef

set tech [[ord::get_db] getTech]
set routing {}
set names {}
foreach layer [$tech getLayers] {
    lappend names [$layer getName]
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
puts "check: layers [join $names { }]"
if {[lindex $routing end] ne $top_layer} {
    fail "top routing layer is [lindex $routing end], not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "routing layer [$layer getName] above $top_layer"
    }
}
foreach name {M8 M9 V7 V8 V9 Pad} {
    if {[$tech findLayer $name] ne "NULL"} { fail "layer $name is still defined" }
}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $names} { fail "via [$via getName] uses [$layer getName]" }
    }
}
foreach rule [$tech getViaGenerateRules] {
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
        set layer [[$rule getViaLayerRule $i] getLayer]
        if {[$layer getName] in {M8 M9 V7 V8 V9 Pad}} { fail "via rule [$rule getName] uses [$layer getName]" }
    }
}

# macro views
foreach master {fakeram7_256x256 fakeram_256x64} {
    if {[[ord::get_db] findMaster $master] eq "NULL"} { fail "macro $master did not read" }
}

# track grid
# a die is made only to create the tracks, so their pitch and offset can be
# read back from the database
set db [ord::get_db]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip scratch]
$block setDieArea [odb::new_Rect 0 0 100000 100000]
source $platform/openRoad/make_tracks.tcl
set unit [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid [$tech findLayer M7]]
if {$grid eq "NULL"} {
    fail "no M7 track grid"
} else {
    set pattern [$grid getGridPatternX 0]
    set origin [expr {[lindex $pattern 0] / double($unit)}]
    set step [expr {[lindex $pattern 2] / double($unit)}]
    puts "check: M7 tracks at x = $origin + $step n um"
    if {abs($origin - 0.016) > 1e-6 || abs($step - 0.064) > 1e-6} {
        fail "M7 tracks at $origin + $step n, not 0.016 + 0.064 n"
    }
}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
        fail "tracks on [[$grid getTechLayer] getName]"
    }
}
set pitch [[$tech findLayer M7] getPitchX]
if {$pitch != 64} { fail "M7 pitch in the technology LEF is $pitch dbu" }

# text files that name layers
set texts [list $platform/openRoad/make_tracks.tcl $platform/setRC.tcl $platform/KLayout/asap7.lyt]
foreach path $texts {
    set text [slurp $path]
    foreach name {M8 M9 V7 V8 V9} {
        if {[regexp "\[^A-Za-z0-9\]$name\[^0-9\]" $text]} { fail "[file tail $path] still names $name" }
    }
}
set fastroute [slurp $platform/fastroute.tcl]
if {![regexp {MAX_ROUTING_LAYER} $fastroute]} { fail "fastroute.tcl does not follow MAX_ROUTING_LAYER" }
set config [slurp $platform/config.mk]
if {![regexp {MAX_ROUTING_LAYER\s*\?=\s*M7} $config]} { fail "config.mk does not default MAX_ROUTING_LAYER to M7" }

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: platform passes"
