#!/usr/bin/env tclsh
# usage: derive.tcl KIT_DIR OUT_DIR TOP_LAYER

lassign $argv kit out top_layer
if {$kit eq "" || $out eq "" || $top_layer eq ""} {
    puts stderr "usage: derive.tcl KIT_DIR OUT_DIR TOP_LAYER"
    exit 2
}
set kit [file normalize $kit]
set out [file normalize $out]

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spit {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# technology statements
# the LEF is split into its top-level statements (LAYER, VIA, VIARULE and
# the rest) so that whole blocks can be kept or dropped
set tech_name asap7_tech_1x_201209.lef
set statements {}
set current ""
set name ""
foreach line [split [slurp $kit/lef/$tech_name] "\n"] {
    if {$name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind block]} {
        if {$current ne ""} { lappend statements [list text "" $current] }
        set current "$line\n"
        set name $block
        set statement_kind $kind
        continue
    }
    if {$name ne ""} {
        append current "$line\n"
        if {[regexp "^END\\s+$name\\s*\$" $line]} {
            lappend statements [list $statement_kind $name $current]
            set current ""
            set name ""
        }
        continue
    }
    append current "$line\n"
}
if {$name ne ""} {
    puts stderr "derive: unterminated $statement_kind $name in $tech_name"
    exit 1
}
if {$current ne ""} { lappend statements [list text "" $current] }

# layers above the top layer
# everything after the top routing layer in stack order goes: its cut
# layer, the higher metals and the pad layer
set above 0
set removed {}
set kept_layers {}
foreach statement $statements {
    lassign $statement kind name text
    if {$kind ne "LAYER"} continue
    if {$above} {
        lappend removed $name
    } else {
        lappend kept_layers $name
    }
    if {$name eq $top_layer} { set above 1 }
}
if {!$above} {
    puts stderr "derive: no layer $top_layer in $tech_name"
    exit 1
}

proc names_removed {text removed} {
    foreach word [regexp -all -inline {LAYER\s+\S+} $text] {
        if {[lindex $word 1] in $removed} { return 1 }
    }
    return 0
}

set lef ""
set dropped {}
foreach statement $statements {
    lassign $statement kind name text
    switch -- $kind {
        LAYER {
            if {$name in $removed} { lappend dropped "LAYER $name"; continue }
        }
        VIA - VIARULE {
            if {[names_removed $text $removed]} { lappend dropped "$kind $name"; continue }
        }
    }
    append lef $text
}
set lef [string trimright $lef "\n"]
append lef "\n"

# run-time copy
# unchanged files are links into the kit. the changed ones are written as
# files, so the kit stays untouched
file delete -force $out
file mkdir $out
foreach entry [glob -directory $kit -tails *] {
    if {$entry in {lef openRoad KLayout setRC.tcl openlane}} continue
    file link -symbolic $out/$entry $kit/$entry
}
foreach directory {lef openRoad KLayout} {
    file mkdir $out/$directory
    foreach entry [glob -directory $kit/$directory -tails *] {
        file link -symbolic $out/$directory/$entry $kit/$directory/$entry
    }
}

file delete $out/lef/$tech_name
spit $out/lef/$tech_name $lef

# routing tracks
set tracks ""
foreach line [split [string trimright [slurp $kit/openRoad/make_tracks.tcl] "\n"] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} continue
    append tracks "$line\n"
}
file delete $out/openRoad/make_tracks.tcl
spit $out/openRoad/make_tracks.tcl $tracks

# layer and via resistance
set rc ""
foreach line [split [string trimright [slurp $kit/setRC.tcl] "\n"] "\n"] {
    if {[regexp {\-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed} continue
    append rc "$line\n"
}
spit $out/setRC.tcl $rc

# stream-out technology
# layer map entries, connections and symbols of the removed layers go, so
# nothing above the top layer can be streamed
set lyt [slurp $kit/KLayout/asap7.lyt]
set pattern {layer_map\(([^)]*)\)}
set start 0
while {[regexp -start $start -indices $pattern $lyt whole inner]} {
    set entries [string range $lyt {*}$inner]
    set kept {}
    foreach entry [split $entries ";"] {
        if {[regexp {^'([A-Za-z0-9]+)(\.[A-Z]+)?\s*:} $entry -> layer] && $layer in $removed} continue
        lappend kept $entry
    }
    set replacement [join $kept ";"]
    set lyt [string replace $lyt {*}$inner $replacement]
    set start [expr {[lindex $inner 0] + [string length $replacement] + 1}]
}
set kept_lines {}
foreach line [split $lyt "\n"] {
    if {[regexp {<connection>([^<]*)</connection>} $line -> members]} {
        set hit 0
        foreach member [split $members ","] { if {$member in $removed} { set hit 1 } }
        if {$hit} continue
    }
    if {[regexp {<symbols>([A-Za-z0-9]+)=} $line -> layer] && $layer in $removed} continue
    lappend kept_lines $line
}
file delete $out/KLayout/asap7.lyt
spit $out/KLayout/asap7.lyt [join $kept_lines "\n"]

# layer display properties
set lyp [slurp $kit/KLayout/asap7.lyp]
set kept_text ""
set position 0
foreach {whole} [regexp -all -inline -indices {<properties>.*?</properties>\n?} $lyp] {
    lassign $whole first last
    set block [string range $lyp $first $last]
    append kept_text [string range $lyp $position [expr {$first - 1}]]
    set drop 0
    if {[regexp {<name>\s*\d+\s*/\s*\d+\s+(\S+)} $block -> layer] && $layer in $removed} { set drop 1 }
    if {!$drop} { append kept_text $block }
    set position [expr {$last + 1}]
}
append kept_text [string range $lyp $position end]
file delete $out/KLayout/asap7.lyp
spit $out/KLayout/asap7.lyp $kept_text

puts "derive: layers kept: $kept_layers"
puts "derive: layers removed: $removed"
puts "derive: statements dropped: [join $dropped {, }]"
puts "derive: platform written to $out"
