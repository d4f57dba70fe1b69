# Flat timing across the levels

source [file join [file dirname [info script]] flat_session.tcl]

run_measure flat_timing {
    open_session
    set mode [setting FLAT_MODE]
    set reports [setting FLAT_REPORTS]/$mode/$corner
    file mkdir $reports

    foreach {check side} {setup max hold min} {
        set item $check/$mode/$corner

        # Sort each endpoint's worst path by the levels it runs between
        # Take the figures before listing the path ends, and keep only names from them, because a
        # later timing query frees them.
        set wns [sta::worst_slack_cmd $side]
        set tns [sta::total_negative_slack_cmd $side]
        set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
        if {![llength $ends]} { error "no timed endpoints for $check" }
        set groups {}
        set least 1e30
        set missed 0
        foreach end $ends {
            set slack [$end slack]
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            set key "from [level_of $start] to [level_of $finish]"
            if {![dict exists $groups $key]} { dict set groups $key {count 0 misses 0 worst 1e30} }
            dict with groups $key {
                incr count
                if {$slack < 0} { incr misses }
                if {$slack < $worst} { set worst $slack }
            }
            if {$slack < 0} { incr missed }
            if {$slack < $least} {
                set least $slack
                set path "$start to $finish"
            }
        }
        set total [llength $ends]
        unset ends
        if {abs($least - $wns) > 1e-12} {
            error "the worst $check path ([ns $least] ns) is not the worst slack ([ns $wns] ns)"
        }

        # Judge the whole mode and corner
        result [expr {$wns < 0 ? "MISS" : "PASS"}] $item \
            "WNS [ns $wns] ns, TNS [ns $tns] ns, $missed of $total endpoints miss; worst $path"

        # Give each pair of levels its own line
        foreach key [lsort [dict keys $groups]] {
            dict with groups $key {
                result [expr {$worst < 0 ? "MISS" : "PASS"}] "$item $key" \
                    "worst [ns $worst] ns, $misses of $count endpoints miss"
            }
        }

        # Write the worst paths
        report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 > $reports/$check.rpt
        puts "flat_timing: worst $check paths in $reports/$check.rpt"
    }
}
