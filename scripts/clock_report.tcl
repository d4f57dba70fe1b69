# Clock insertion delay and skew across the levels

source [file join [file dirname [info script]] flat_session.tcl]

# Clock edge that a register or SRAM clock pin acts on
proc active_edge {pin} {
    set active ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" setup}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

# Late latency of each clock at a pin, from the clock's source edge to the pin's active edge
proc latencies {pin edge} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
        if {$kind eq "ideal"} { error "$clock is ideal at [get_full_name $pin]" }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
            dict set found $clock $latency
        }
    }
    $paths finish
    return $found
}

proc spread {sinks} {
    set times [lmap sink $sinks { lindex $sink 1 }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list $low $high [expr {$high - $low}]
}

run_measure clock_report {
    open_session
    set mode [setting FLAT_MODE]
    set insertion_limit [setting CLOCK_INSERTION_NS]
    set skew_limit [setting CLOCK_SKEW_NS]
    set srams [setting FLAT_SRAMS]

    # Time the design, so that every clock pin has its arrivals
    sta::worst_slack_cmd max

    # Collect the late latency at every flop and SRAM clock pin
    array set sinks {}
    set unclocked {flops 0 SRAMs 0}
    set sram_pins 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $srams ? "SRAMs" : "flops"}]
        if {$kind eq "SRAMs"} { incr sram_pins }
        set edge [active_edge $pin]
        set found [expr {$edge eq "" ? {} : [latencies $pin $edge]}]
        if {![dict size $found]} {
            dict incr unclocked $kind
            continue
        }
        dict for {clock latency} $found {
            lappend sinks($clock,$kind) [list [get_full_name $pin] $latency]
        }
    }
    set sram_cells 0
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] in $srams} { incr sram_cells }
    }
    if {$sram_pins != $sram_cells} { error "found $sram_pins SRAM clock pins on $sram_cells SRAMs" }
    dict for {kind count} $unclocked {
        if {$count} { puts "clock_report: $count clock pins of $kind see no clock in $mode" }
    }
    if {![array size sinks]} { error "no clock reaches a flop or an SRAM" }

    set clocks [lsort -unique [lmap key [array names sinks] { lindex [split $key ,] 0 }]]
    foreach clock [all_clocks] {
        if {[get_name $clock] ni $clocks} { puts "clock_report: [get_name $clock] reaches no flop or SRAM" }
    }
    foreach clock $clocks {
        foreach kind {flops SRAMs} {
            if {![info exists sinks($clock,$kind)]} {
                puts "clock_report: $clock reaches no $kind"
                continue
            }
            set pins $sinks($clock,$kind)
            set item $mode/$corner/$clock/$kind

            # Judge insertion delay and skew over both levels
            lassign [spread $pins] low high skew
            result [expr {$high <= $insertion_limit * 1e-9 ? "PASS" : "MISS"}] insertion/$item \
                "late arrivals [ns $low] to [ns $high] ns at [llength $pins] pins (at most $insertion_limit)"
            result [expr {$skew <= $skew_limit * 1e-9 ? "PASS" : "MISS"}] skew/$item \
                "[ns $skew] ns between late arrivals (at most $skew_limit)"

            # List each tile copy and the top's own pins
            foreach level [concat $top $copies] {
                set own [lmap sink $pins { expr {[level_of [lindex $sink 0]] eq $level ? $sink : [continue]} }]
                if {![llength $own]} continue
                lassign [spread $own] low high skew
                puts [format "clock_report: %s %s of %s: %s to %s ns, skew %s ns, %d pins" \
                    $clock $kind $level [ns $low] [ns $high] [ns $skew] [llength $own]]
            }

            # List each SRAM
            if {$kind eq "SRAMs"} {
                foreach sink [lsort -index 0 $pins] {
                    puts "clock_report: $clock at [lindex $sink 0]: [ns [lindex $sink 1]] ns"
                }
            }
        }
    }
}
