# usage: the flow's "run" target with RUN_SCRIPT set to this file
# environment: ERAT_ECO_ODB and ERAT_ECO_SPEF (the round's database and its
# own extraction), ERAT_SDC, ERAT_ECO_SIZES (optional: lines of an instance
# and the master it takes before the check)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. .. flow eco_accept.tcl]
read_db $::env(ERAT_ECO_ODB)
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ERAT_ECO_SPEF)
}
source $::env(ERAT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(ERAT_ECO_SIZES)]} {
    set channel [open $::env(ERAT_ECO_SIZES)]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[string match "#*" $line]} continue
        lassign $line name master
        set cell [get_cells $name]
        set old [get_name [get_lib_cells -of_objects $cell]]
        replace_cell $cell $master
        puts "eco_accept: $name $old to $master"
    }
    close $channel
}

eco_accept
