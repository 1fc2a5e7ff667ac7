# usage: tclsh tests/cases/abstract_bad.tcl GOOD_LEF BAD_LEF
# makes an abstract that abstract.tcl must reject: an M7 obstruction on
# reserved track 300, the M7 obstruction over tracks 22 and 23 taken away,
# lookup0_req_valid moved from its west layer to M5, and an obstruction on
# M8
lassign $argv good bad
set channel [open $good r]
set text [read $channel]
close $channel

proc replace_once {text pattern replacement what} {
    if {![regexp -indices $pattern $text whole]} { error "abstract_bad: $what not found" }
    return [string replace $text {*}$whole $replacement]
}

set x [expr {0.016 + 0.064 * 300}]
set rect [format "        RECT  %.3f 20 %.3f 30 ;\n" [expr {$x - 0.016}] [expr {$x + 0.016}]]
set text [replace_once $text {\n    LAYER M7 ;\n(?=\s+RECT)} "\n    LAYER M7 ;\n$rect" "the M7 obstruction"]
puts "abstract_bad: an M7 obstruction on reserved track 300"

# the obstruction spans the die's height, read from the abstract's SIZE
if {![regexp {\n  SIZE [0-9.]+ BY ([0-9.]+) ;} $text whole height]} { error "abstract_bad: no SIZE in $good" }
set height [string map {. {\.}} $height]
set text [replace_once $text "\n +RECT +1\\.408 0(?:\\.000)? 1\\.504 ${height}0* ;(?=\n)" "" "the M7 obstruction over tracks 22 and 23"]
puts "abstract_bad: the M7 obstruction over tracks 22 and 23 taken away"

if {![regexp -indices {PIN lookup0_req_valid\n.*?END lookup0_req_valid} $text pin]} { error "abstract_bad: no pin lookup0_req_valid" }
set block [string range $text {*}$pin]
regsub {LAYER M[46] ;} $block {LAYER M5 ;} block
set text [string replace $text {*}$pin $block]
puts "abstract_bad: lookup0_req_valid moved to M5"

set text [replace_once $text {\n  END\nEND erat} "\n    LAYER M8 ;\n        RECT  10 10 20 20 ;\n  END\nEND erat" "the end of the obstructions"]
puts "abstract_bad: an obstruction on M8"

set channel [open $bad w]
puts -nonewline $channel $text
close $channel
