# usage: make views (run through the flow's "run" target)
# environment: ERAT_VIEW (liberty or abstract), ERAT_VIEW_ODB, ERAT_VIEWS,
# ERAT_SDC and CORNERS (liberty, one corner)

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(ERAT_VIEWS)
set rules $::env(RCX_RULES)

if {$::env(ERAT_VIEW) eq "liberty"} {
    set corner $::env(CORNERS)
    if {[llength $corner] != 1} { error "views: one corner a session, not $corner" }
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(ERAT_VIEW_ODB)
    set ::clock_tree_built 1
    source $::env(ERAT_SDC)
    set_propagated_clock [all_clocks]

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_timing_model -library_name erat_$corner $views/erat_$corner.lib
    puts "views: Liberty at $corner written to $views/erat_$corner.lib"
} else {
    read_db $::env(ERAT_VIEW_ODB)

    # abstract
    # the M7 straps are the supply pins. the writer covers each layer with
    # one obstruction, which on M7 would close the reserved tracks, so its
    # M7 obstruction is replaced by one rectangle between each pair of
    # reserved tracks. each reserved track keeps its wire width and the
    # minimum spacing open (0.048 um either side of its centre)
    write_abstract_lef $views/erat.lef
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width [expr {[$die dx] / $unit}]
    set height [expr {[$die dy] / $unit}]
    set rects ""
    set low 0.0
    set reserved 0
    for {set n 0} {0.016 + 0.064 * $n - 0.048 < $width} {incr n 3} {
        set centre [expr {0.016 + 0.064 * $n}]
        if {$centre - 0.048 > $low} {
            append rects [format "        RECT  %.3f 0 %.3f %.3f ;\n" $low [expr {$centre - 0.048}] $height]
        }
        set low [expr {$centre + 0.048}]
        incr reserved
    }
    if {$low < $width} {
        append rects [format "        RECT  %.3f 0 %.3f %.3f ;\n" $low $width $height]
    }
    set channel [open $views/erat.lef r]
    set text [read $channel]
    close $channel
    set start [string first "  OBS" $text]
    if {![regexp -indices -start $start {    LAYER M7 ;\n((?:\s+RECT[^\n]*\n)+)} $text whole body]} {
        error "views: no M7 obstruction in the abstract"
    }
    set text [string replace $text {*}$body $rects]
    set channel [open $views/erat.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "views: abstract written to $views/erat.lef, $reserved reserved M7 tracks left open"

    write_verilog -remove_cells [find_physical_only_masters] $views/erat.v
    write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $views/erat_power.v
    puts "views: netlist written to $views/erat.v"

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $views/erat_slow.spef
    file copy -force $views/erat_slow.spef $views/erat_fast.spef
    puts "views: SPEF written to $views/erat_slow.spef and erat_fast.spef"
}
