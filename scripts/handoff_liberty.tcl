# Chip timing model, one corner

source [file join [file dirname [info script]] flat_session.tcl]

proc main {} {
    set started [clock seconds]
    set corner [setting HANDOFF_CORNER]
    set out [setting HANDOFF_OUT]
    set ::black_boxes [setting HANDOFF_BLACK_BOXES none]

    # Read Liberty and netlist
    # The tile is a cell of the chip netlist, timed by its own Liberty.
    puts "handoff-liberty: corner $corner"
    foreach lib [setting HANDOFF_LIBS] {
        read_liberty [need_file $lib "Liberty"]
    }
    read_verilog [need_file [setting HANDOFF_NETLIST] "the chip netlist"]
    link_design gsc
    check_black_boxes $::black_boxes
    set tiles [llength [get_cells -quiet -filter "ref_name == ecu" *]]
    puts "handoff-liberty: $tiles copies of ecu, each timed by its Liberty"

    # Read sign-off's parasitics
    read_parasitics [need_file [setting HANDOFF_SPEF] "the chip parasitics"] ""
    check_annotation

    # Split the constraints into commands
    set sdc [need_file [setting HANDOFF_SDC] "the constraints"]
    set model_sdc [setting HANDOFF_MODEL_SDC]
    set in [open $sdc]
    set lines [split [read $in] \n]
    close $in
    set commands {}
    set command ""
    foreach line $lines {
        append command $line
        if {[regexp {\\$} $line]} { append command \n; continue }
        lappend commands $command
        set command ""
    }
    if {$command ne ""} { lappend commands $command }

    # Drop drivers and forwarded clocks
    # Leave out set_driving_cell, as for the tile's views, because
    # write_timing_model counts a port's driver into every arc from that port.
    # Leave out the forwarded clocks res_clk and chg_clk, because as generated
    # clocks on output ports they turn each port's arcs into arcs to itself
    # with negative delays. Without them the arcs come from clk. The port
    # delays that name them go too, since the model ignores port delays anyway.
    set generated {}
    foreach command $commands {
        if {[regexp {^\s*create_generated_clock\M.*-name\s+(\S+)} $command -> name]} { lappend generated $name }
    }
    set kept {}
    set dropped {}
    foreach command $commands {
        set drop [regexp {^\s*(set_driving_cell|create_generated_clock)\M} $command -> what]
        foreach name $generated {
            if {[regexp "^\\s*(set_output_delay|set_input_delay)\\M.*-clock\\s+$name\\M" $command -> what]} { set drop 1 }
        }
        if {$drop} {
            dict incr dropped $what
            lappend kept "# handoff: left out for the timing model: [string map [list \n "\n# "] $command]"
            continue
        }
        foreach name $generated {
            if {![string match "#*" [string trim $command]] && [regexp "\\m$name\\M" $command]} {
                error "$sdc names the generated clock $name in a line that the model would keep: $command"
            }
        }
        lappend kept $command
    }
    if {![dict exists $dropped set_driving_cell]} { puts "handoff-liberty: $sdc sets no driving cell" }
    set file [open $model_sdc w]
    puts $file [join $kept \n]
    close $file

    # Read constraints as after CTS
    puts "handoff-liberty: timing from $model_sdc, $sdc less [join [lmap {what count} $dropped { list $count $what }] {, }]"
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    puts "handoff-liberty: with the model's constraints, setup worst slack [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
        hold worst slack [sta::format_time [sta::worst_slack_cmd min] 3] ns"

    # Find clocked output transitions
    file mkdir [file dirname $out]
    set made {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach port [all_outputs] {
            foreach launch {rise fall} {
                foreach rf {rise fall} {
                    set ends [find_timing_paths -unconstrained -${launch}_from $clock -${rf}_to $port -group_path_count 1]
                    if {[llength $ends]} { dict set made [get_name $port] $name $launch $rf 1 }
                }
            }
        }
    }

    # Write the model
    write_timing_model -library_name gsc_$corner -cell_name gsc $out

    # Drop unmade transition tables
    # For an arc from a clock edge to an output, write_timing_model writes both
    # output transitions, and fills the one that no path makes with a value it
    # never set. The forwarded clocks leave the core inverted from clk, so
    # clk's rising edge makes only a falling res_clk and chg_clk.
    set in [open $out]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set left_out 0
    set pin ""
    set skip ""
    set edge ""
    foreach line $lines {
        if {$skip ne ""} {
            if {$line eq $skip} { set skip "" }
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line -> edge]} {
            set edge [dict get {rising rise falling fall} $edge]
        } elseif {[regexp {^\s*timing_type : } $line]} {
            set edge ""
        } elseif {[regexp {^(\s*)(cell|)_?(rise|fall)(_transition|)\(} $line -> indent cell rf transition]
                  && $edge ne ""} {
            if {![dict exists $made $pin $related $edge $rf]} {
                set skip "$indent\}"
                incr left_out
                puts "handoff-liberty: $pin from $related $edge: no path makes a $rf, left out [string trim [lindex [split $line (] 0]]"
                continue
            }
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set edge ""
        }
        lappend kept $line
    }

    # Sort the timing groups
    # write_timing_model orders a pin's arcs by a map keyed on addresses, so
    # the order changes from run to run. Sorted, the same timing gives the
    # same file and checksum.
    set sorted {}
    set groups {}
    set group {}
    set inside 0
    foreach line $kept {
        if {$inside} {
            lappend group $line
            if {$line eq "      \}"} {
                lappend groups [join $group \n]
                set group {}
                set inside 0
            }
            continue
        }
        if {$line eq "      timing() \{"} {
            set inside 1
            set group [list $line]
            continue
        }
        if {[llength $groups]} {
            lappend sorted {*}[lsort $groups]
            set groups {}
        }
        lappend sorted $line
    }
    if {$inside} { error "a timing group of the model does not end" }
    lappend sorted {*}[lsort $groups]

    # Write the cleaned model
    set file [open $out w]
    puts -nonewline $file [join $sorted \n]
    close $file
    puts "handoff-liberty: left out $left_out tables of transitions that no path makes"
    puts "handoff-liberty: wrote $out in [expr {[clock seconds] - $started}] s"
}

if {[catch main error]} {
    puts "ERROR handoff-liberty: $error"
    exit 1
}
