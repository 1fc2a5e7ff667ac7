# usage: make timing (run through the flow's "run" target)
# environment: ERAT_SDC, ERAT_ODB, ERAT_REPORT
# placed timing at the slow corner alone (SS, 0.63 V, 100 C), as sign-off
# reads one corner at a time, with the project's SDC and placement
# parasitics

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ERAT_ODB)
read_sdc $::env(ERAT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(ERAT_REPORT)
set worst [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set failing 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
}
puts [format "report_place: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] $failing]

# worst slack by path class: macro reads and writes, then each interface
proc class_slack {label args} {
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {![llength $paths]} {
        puts [format "report_place: %-28s no path" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "report_place: %-28s %8.1f ps  %s -> %s" $label \
        [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set macros [get_cells -filter "ref_name =~ fakeram*" *]
class_slack "macro read" -from $macros
class_slack "macro input" -to $macros
class_slack "lookup and segment inputs" -from [get_ports {lookup* segment_inval*}]
class_slack "lookup and segment outputs" -to [get_ports {lookup* segment_inval*}]
class_slack "walker inputs" -from [get_ports walk_*]
class_slack "walker outputs" -to [get_ports walk_*]
class_slack "fabric inputs" -from [get_ports fabric_inval_*]
class_slack "fabric outputs" -to [get_ports fabric_inval_*]
class_slack "scan ports" -through [get_ports scan_*]

# worst endpoints by clock group, then the full paths
sta::redirect_file_begin $report
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pin} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
sta::redirect_file_end
puts "report_place: paths in $report"
