# per-corner parasitics
# the stock report reads the SPEF once for all corners, which leaves the
# fast corner's hold a few ps off the sign-off figure
set corners $::env(CORNERS)
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# slack by corner
proc corner_slack {corner side} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return "no path" }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack]}]
        incr failing
    }
    return [format "worst %.1f ps, total %.1f ps, %d failing endpoints" \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

foreach corner $corners {
    puts "final_corners: $corner setup [corner_slack $corner max]"
    puts "final_corners: $corner hold [corner_slack $corner min]"
}

sta::redirect_file_begin $::env(REPORTS_DIR)/6_corners.rpt
foreach corner $corners {
    puts "corner $corner"
    puts "setup [corner_slack $corner max]"
    puts "hold [corner_slack $corner min]"
    report_clock_skew -corner $corner
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end
    report_checks -path_delay max -corner $corner
    report_checks -path_delay min -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
