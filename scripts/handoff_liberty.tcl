# Chip timing model of one corner, for the hand-off
#
# Run by flow/handoff.mk in OpenSTA, one corner a session: with several
# corners loaded, a written fast view gets the slow delays. The chip netlist
# holds the tile as a cell, timed by the tile's own Liberty of the same corner,
# and the chip's nets take sign-off's parasitics of that corner.
#
# Settings (environment):
#   HANDOFF_CORNER    corner name, as in the cells' Liberty (slow_1p08V_125C)
#   HANDOFF_LIBS      the corner's Liberty: cells, pads, SRAMs and the tile
#   HANDOFF_NETLIST   the chip netlist without the tile's module
#   HANDOFF_SPEF      sign-off's parasitics of the chip at this corner
#   HANDOFF_SDC       the chip's functional constraints
#   HANDOFF_MODEL_SDC where to write the constraints that the model is timed with
#   HANDOFF_OUT       the Liberty file to write
#   HANDOFF_BLACK_BOXES cells that have no timing (the bond pads)

# The flat session's helpers: setting, need_file, read_parasitics, check_black_boxes, check_annotation
source [file join [file dirname [info script]] flat_session.tcl]

# Write the constraints that the model is timed with
# write_timing_model counts a port's driving cell into every arc from that
# port, the clock port's into every clocked arc, so set_driving_cell is left
# out, as for the tile's views; the user's own drivers then come on top.
# The forwarded clocks res_clk and chg_clk are generated clocks on output
# ports, which the model turns into arcs from each port to itself with
# negative delays; without them the ports' arcs come from clk, the clock
# that they forward. The port delays that name them go too: the model sets
# every port delay aside in any case.
proc model_constraints {sdc out} {
    set in [open $sdc]
    set lines [split [read $in] \n]
    close $in

    # Join continued lines, so that each command is one entry
    set commands {}
    set command ""
    foreach line $lines {
        append command $line
        if {[regexp {\\$} $line]} { append command \n; continue }
        lappend commands $command
        set command ""
    }
    if {$command ne ""} { lappend commands $command }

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
    set file [open $out w]
    puts $file [join $kept \n]
    close $file
    return $dropped
}

# Take out the tables of transitions that no path makes, and order the groups
# For an arc from a clock edge to an output, write_timing_model writes both
# output transitions, the one that no path makes with a value that it never
# set (OpenSTA's RiseFallMinMax::value, unchecked). The forwarded clocks leave
# the core inverted from clk, so clk's rising edge makes only a falling
# res_clk and chg_clk: the rising tables of those arcs would be noise. Each
# arc keeps the tables of the transitions that the session finds a path for.
proc clocked_transitions {} {
    set made {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach port [all_outputs] {
            foreach edge {rise fall} {
                foreach rf {rise fall} {
                    set ends [find_timing_paths -unconstrained -${edge}_from $clock -${rf}_to $port -group_path_count 1]
                    if {[llength $ends]} { dict set made [get_name $port] $name $edge $rf 1 }
                }
            }
        }
    }
    return $made
}

proc clean_model {path made} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set dropped 0
    set pin ""
    set skip ""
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
                  && [info exists edge] && $edge ne ""} {
            if {![dict exists $made $pin $related $edge $rf]} {
                set skip "$indent\}"
                incr dropped
                puts "handoff-liberty: $pin from $related $edge: no path makes a $rf, left out [string trim [lindex [split $line (] 0]]"
                continue
            }
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set edge ""
        }
        lappend kept $line
    }
    set file [open $path w]
    puts -nonewline $file [join [sort_timing_groups $kept] \n]
    close $file
    return $dropped
}

# Put each pin's timing groups in one order
# write_timing_model orders a pin's arcs by a map keyed on addresses, so the
# same model comes out in another order from run to run. Sorting each run of
# adjacent timing() groups by its text gives the same file, and checksum, for
# the same timing.
proc sort_timing_groups {lines} {
    set out {}
    set groups {}
    set group {}
    set inside 0
    foreach line $lines {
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
            lappend out {*}[lsort $groups]
            set groups {}
        }
        lappend out $line
    }
    if {$inside} { error "a timing group of the model does not end" }
    lappend out {*}[lsort $groups]
    return $out
}

proc main {} {
    set started [clock seconds]
    set corner [setting HANDOFF_CORNER]
    set out [setting HANDOFF_OUT]
    set ::black_boxes [setting HANDOFF_BLACK_BOXES none]

    # One corner's Liberty, the tile's among it
    puts "handoff-liberty: corner $corner"
    foreach lib [setting HANDOFF_LIBS] {
        read_liberty [need_file $lib "Liberty"]
    }
    read_verilog [need_file [setting HANDOFF_NETLIST] "the chip netlist"]
    link_design gsc
    check_black_boxes $::black_boxes
    set tiles [llength [get_cells -quiet -filter "ref_name == ecu" *]]
    puts "handoff-liberty: $tiles copies of ecu, each timed by its Liberty"

    # Sign-off's parasitics of the corner, checked as the flat session does
    read_parasitics [need_file [setting HANDOFF_SPEF] "the chip parasitics"] ""
    check_annotation

    # Constraints without the board's drivers and the forwarded clocks, read as after the tree
    set sdc [need_file [setting HANDOFF_SDC] "the constraints"]
    set model_sdc [setting HANDOFF_MODEL_SDC]
    set dropped [model_constraints $sdc $model_sdc]
    puts "handoff-liberty: timing from $model_sdc, $sdc less [join [lmap {what count} $dropped { list $count $what }] {, }]"
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    # The chip's own slack in this session, for the record
    puts "handoff-liberty: with the model's constraints, setup worst slack [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
        hold worst slack [sta::format_time [sta::worst_slack_cmd min] 3] ns"

    file mkdir [file dirname $out]
    set made [clocked_transitions]
    write_timing_model -library_name gsc_$corner -cell_name gsc $out
    set dropped [clean_model $out $made]
    puts "handoff-liberty: left out $dropped tables of transitions that no path makes"
    puts "handoff-liberty: wrote $out in [expr {[clock seconds] - $started}] s"
}

if {[catch main error]} {
    puts "ERROR handoff-liberty: $error"
    exit 1
}
