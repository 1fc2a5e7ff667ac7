# each pin over its slew, capacitance or fanout limit: kind, pin or port,
# limit, value and slack as the report gives them
proc limit_violators {args} {
    sta::redirect_string_begin
    report_check_types -violators {*}$args
    set report [sta::redirect_string_end]
    set violators {}
    set kind ""
    foreach line [split $report "\n"] {
        switch -- [string trim $line] {
            "max slew" { set kind slew }
            "max capacitance" { set kind capacitance }
            "max fanout" { set kind fanout }
        }
        if {![string match "*(VIOLATED)*" $line]} continue
        if {$kind eq "" || [llength $line] != 5} { error "eco: check report line not understood: $line" }
        lappend violators [list $kind {*}[lrange $line 0 3]]
    }
    return $violators
}

# acceptance
# judged on the parasitics and SDC of the session as they stand, which
# must be the round's own extraction with the SDC read after it
proc eco_accept {} {
    set failures {}
    foreach violator [limit_violators -max_slew -max_capacitance -max_fanout] {
        lassign $violator kind pin limit value
        lappend failures "$kind $pin $value (limit $limit)"
    }

    set figures {}
    foreach {corner name} {slow SS fast FF} {
        foreach {side check} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
                if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
            }
            if {$worst eq ""} {
                lappend failures "$check at $name: no path timed"
                continue
            }
            set slack [sta::time_sta_ui [$worst slack]]
            set pin [get_full_name [$worst pin]]
            lappend figures [format "%s %s %.1f ps" $name $check $slack]
            if {$slack >= 0} continue

            # the worst path's figures are taken before the next search,
            # which frees the paths of this one: a session that read them
            # after it stopped on an OpenSTA assertion
            set count [llength [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 \
                                    -endpoint_path_count 1 -slack_max 0]]
            lappend failures [format "%s at %s %.1f ps at %s, %d endpoints negative" $check $name $slack $pin $count]
        }
    }

    foreach failure $failures {
        puts "eco: FAIL $failure"
    }
    if {[llength $failures]} {
        error "eco: [llength $failures] failures on the round's own extraction"
    }
    puts "eco: accepted, no pin over a slew, capacitance or fanout limit, [join $figures {, }]"
}
