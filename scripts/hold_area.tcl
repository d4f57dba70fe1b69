# Hold buffer area per level

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set counts {PASS 0 MISS 0}
proc result {status item text} {
    dict incr ::counts $status
    puts "$status $item: $text"
}

proc area {master} {
    set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Count the hold buffers that the repair logs report
# repair_timing -hold ends each round with RSZ-0032, the number of buffers it
# inserted, and the chip's ECO stage reports the delay cells that it puts in
# front of the pins that repair left ("eco: N delay cells").
proc logged_hold_buffers {logs} {
    set total 0
    foreach path $logs {
        if {![file readable $path]} { error "no repair log at $path" }
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} { incr total $count }
            if {[regexp {^eco: (\d+) delay cells put in front} $line -> count]} { incr total $count }
        }
        close $file
    }
    return $total
}

proc measure_level {path logs limit} {
    if {![file readable $path]} { error "no database at $path" }
    if {![llength $logs]} { error "no repair logs given for $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set level [$block getName]
    puts "hold_area: $level from $path"

    # Sort the standard cells
    # The resizer names each hold buffer hold<N> and its net net<N>, and the chip's ECO
    # stage its delay cells eco_hold_<N>. Setup repair uses rebuffer, split and fanout, the
    # tree clkbuf, delaybuf and clkload, so the name alone separates them. A hold-named
    # cell on a clock net is left out as part of the tree.
    set cells 0.0
    set hold {count 0 area 0.0}
    set clock_side 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set cells [expr {$cells + [area $master]}]
        set name [lindex [split [$inst getName] ./] end]
        if {![regexp {^(eco_)?hold_?\d+$} $name]} continue
        if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            error "[$inst getName] is named as a hold buffer but is a [$master getName]"
        }
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
        }
        if {$on_clock} {
            incr clock_side
            continue
        }
        dict incr hold count
        dict set hold area [expr {[dict get $hold area] + [area $master]}]
    }
    if {$cells <= 0} { error "$level has no standard cells" }
    if {$clock_side} { puts "hold_area: $clock_side hold-named cells drive clock nets and are left out" }

    # Compare with the repair logs of the level's flow
    set logged [logged_hold_buffers $logs]
    set found [dict get $hold count]
    if {$found > $logged} {
        error "$level holds $found hold buffers, but its repair logs report only $logged inserted"
    }
    puts "hold_area: $found hold buffers in the database, $logged inserted in [join $logs {, }]"

    # Judge the share of the cell area
    set share [expr {100.0 * [dict get $hold area] / $cells}]
    result [expr {$share < $limit ? "PASS" : "MISS"}] hold_area/$level [format \
        "%.2f%% (%d buffers, %.1f um2 of %.1f um2 standard cells; under %s%%)" \
        $share $found [dict get $hold area] $cells $limit]
    odb::dbDatabase_destroy $db
}

if {[catch {
    set limit [setting HOLD_AREA_PCT]
    # Each level is a list of its database and repair logs
    foreach level [setting HOLD_AREA_LEVELS] {
        measure_level [lindex $level 0] [lrange $level 1 end] $limit
    }
} error]} {
    puts "ERROR hold_area: $error"
    exit 1
}
puts "hold_area: [dict get $counts PASS] passed, [dict get $counts MISS] missed"
exit [expr {[dict get $counts MISS] > 0}]
