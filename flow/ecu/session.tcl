# Tile session

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
file mkdir $build/reports $build/logs
set stage_started [clock seconds]

# Read the Liberty views, with the fast corner beside the slow one for hold
if {[info exists ::env(CORNER_LIBS)]} {
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
} elseif {[info exists ::env(FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::env(RC_TCL)

    # Free scan enable, so that repair sees the shift paths' hold too
    unset_case_analysis [get_ports scan_en]
}

# Find the macros by their LEF class
proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Write the stage's figures to its report and the log
proc stage_report {stage} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set counts [dict create logic 0 buffer 0 tie 0 clock 0 physical 0 macro 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macro
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} {
            dict incr counts physical
            continue
        }
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
            set kind buffer
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set kind clock
            }
        } elseif {$name in {sg13g2_tiehi sg13g2_tielo}} {
            set kind tie
        } else {
            set kind logic
        }
        dict incr counts $kind
        set cell_area [expr {$cell_area + $area}]
    }

    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

    set lines {}
    lappend lines "$stage: [$block getName]"
    lappend lines [format "  logic cells (no buffers or ties)  %8d" [dict get $counts logic]]
    lappend lines [format "  buffers (repair and hold)         %8d" [dict get $counts buffer]]
    lappend lines [format "  clock buffers                     %8d" [dict get $counts clock]]
    lappend lines [format "  ties                              %8d" [dict get $counts tie]]
    lappend lines [format "  macros                            %8d" [dict get $counts macro]]
    lappend lines [format "  standard cell area        %12.1f um2" $cell_area]
    lappend lines [format "  macro area                %12.1f um2" $macro_area]
    lappend lines [format "  core                      %7.2f x %.2f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
    lappend lines [format "  utilization               %12.1f %% (cells and macros over the core)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    if {$row_area > 0} {
        lappend lines [format "  logic-band density        %12.1f %% (cells over the rows)" \
            [expr {100.0 * $cell_area / $row_area}]]
    }
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        if {$name eq "default"} {
            set name slow
        }
        set setup [sta::format_time [sta::worst_slack_scene $scene max] 3]
        set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
        set hold [sta::format_time [sta::worst_slack_scene $scene min] 3]
        lappend lines "  timing at $name: setup WNS $setup ns, TNS $tns ns, hold WNS $hold ns"
    }
    lappend lines "  run time [expr {[clock seconds] - $::stage_started}] s"

    set file [open $::build/reports/$stage.rpt w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}
