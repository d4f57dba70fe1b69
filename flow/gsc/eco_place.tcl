# Placement steps of the chip's functional ECO

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no master $name" }
    return $master
}

# Take the fill out, and give back each filler's name, master, place and orientation
proc take_out_fill {fill_cells} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $fillers
}

# Legalize every cell that the dictionary start does not name, and every
# start cell that repair resized, with the other start cells locked
# A resized start cell may need to move a site or two: DPL takes a cell
# grown in place as out of its row (DPL-0004). Gives back the start cells
# that moved, and stops if any other start cell moved.
proc legalize_new {start max_displacement} {
    set block [ord::get_db_block]
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        if {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
            dict set resized $name 1
        } else {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement $max_displacement
    set_placement_padding -global -left 0 -right 0
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        $inst setPlacementStatus [lindex [dict get $start $name] 3]
        if {[lrange [dict get $start $name] 1 2] ne [$inst getLocation]} { lappend moved $name }
    }
    set stray {}
    foreach name $moved {
        if {![dict exists $resized $name]} { lappend stray $name }
    }
    if {[llength $stray] > 0} { error "eco: legalization moved [llength $stray] start cells, [lindex $stray 0] first" }
    return $moved
}

# Put back every filler that no new cell covers, under its own name, and fill
# the rest of the freed spans
# freed holds {y x_min x_max} of each span that a removed cell left; the
# covered fillers' spans join it. filler_placement does not see the fillers
# put back, so the gaps are filled here, widest filler first. Gives back the
# covered fillers' names and the count of new fillers.
proc put_back_fill {fillers new_names freed fill_cells prefix site_width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set new_spans {}
    foreach name $new_names {
        set box [[$block findInst $name] getBBox]
        dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Put back the fillers clear of new cells
    set dropped {}
    foreach filler $fillers {
        lassign $filler name master x y orient
        set width [[master_of $master] getWidth]
        set covered 0
        if {[dict exists $new_spans $y]} {
            foreach span [dict get $new_spans $y] {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set covered 1 }
            }
        }
        if {$covered} {
            lappend dropped $name
            lappend freed [list $y $x [expr {$x + $width}]]
            continue
        }
        set inst [odb::dbInst_create $block [master_of $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # Fill the free sites of each row
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }
    set site_dbu [expr {round($site_width * $dbu)}]
    set fill_widths {}
    foreach master $fill_cells {
        lappend fill_widths [list $master [expr {[[master_of $master] getWidth] / $site_dbu}]]
    }
    set fill_widths [lsort -integer -decreasing -index 1 $fill_widths]
    set gaps {}
    foreach span $freed {
        dict lappend gaps [lindex $span 0] [lrange $span 1 2]
    }
    set filled 0
    dict for {y spans} $gaps {
        set sites {}
        foreach span $spans {
            for {set x [lindex $span 0]} {$x < [lindex $span 1]} {incr x $site_dbu} { dict set sites $x 1 }
        }
        if {[dict exists $new_spans $y]} {
            foreach span [dict get $new_spans $y] {
                for {set x [lindex $span 0]} {$x < [lindex $span 1]} {incr x $site_dbu} { dict unset sites $x }
            }
        }
        set free [lsort -integer [dict keys $sites]]
        set index 0
        while {$index < [llength $free]} {
            set start [lindex $free $index]
            set run 1
            while {$index + $run < [llength $free] && [lindex $free [expr {$index + $run}]] == $start + $run * $site_dbu} {
                incr run
            }
            set x $start
            set left $run
            foreach item $fill_widths {
                lassign $item master width
                while {$left >= $width} {
                    incr filled
                    set inst [odb::dbInst_create $block [master_of $master] ${prefix}_$filled]
                    $inst setOrient [dict get $row_orient $y]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr x [expr {$width * $site_dbu}]
                    incr left -$width
                }
            }
            incr index $run
        }
    }
    return [list $dropped $filled]
}

# Keep repair off the nets that no cell of the list touches
proc hold_untouched_nets {names} {
    set block [ord::get_db_block]
    set open {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set open [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $open [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# Route the touched nets in detail and repair their antennas, and give back
# the router's marker count
proc route_and_repair_antennas {drc_report diode_cell} {
    set route_args [list -output_drc $drc_report -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $diode_cell
        global_connect
        detailed_route {*}$route_args
    }
    return [drt::detailed_route_num_drvs]
}
