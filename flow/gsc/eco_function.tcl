# Functional ECO on the released chip

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
source flow/repair.tcl
source flow/hold_record.tcl
source flow/gsc/eco_place.tcl
set started [clock seconds]
set_thread_count [setting_from_env THREADS 4]
set release_db $::env(RELEASE_DB)
set eco_prefix eco1
read_db $release_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Carry the release's hold records over, since its hold cells stay
file mkdir $build_dir/hold_cells
foreach path [glob -nocomplain [file dirname $release_db]/hold_cells/*.txt] {
    file copy -force $path $build_dir/hold_cells/
}

# Work out the edits from the two netlists and the cells that the database holds
set edits_file [setting_from_env EDITS $build_dir/edits.txt]
if {![info exists ::env(EDITS)]} {
    set file [open $build_dir/db_cells.txt w]
    foreach inst [$block getInsts] { puts $file "[$inst getName] [[$inst getMaster] getName]" }
    close $file
    exec $::env(PYTHON) flow/gsc/eco_cones.py $build_dir/release_generic.v $build_dir/patched_generic.v \
        $::env(RELEASE_SYNTH) $build_dir/synth.v $build_dir/db_cells.txt $edits_file {*}$::env(ECO_LIBERTY) \
        > $build_dir/eco_cones.log 2>@1
    puts [exec tail -n 3 $build_dir/eco_cones.log]
}

# Note every start cell, its master, place and status
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco-function: [dict size $start_cells] cells in the release database"

# Take the fill out, noting each filler
set fillers [take_out_fill $fill_cells]
puts "eco-function: [llength $fillers] fillers taken out"

# Start the incremental route before any edit, so that the router sees them
source flow/gsc/timing.tcl
read_timing 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Read the edits
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco-function: no instance $name in the database" }
    return $inst
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco-function: [$inst getName] has no pin $pin" }
    return $iterm
}
set lines {}
set file [open $edits_file]
while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines [split $line " "]
}
close $file
puts "eco-function: [llength $lines] edits in $edits_file"

# Make the copied cells and the new flops, and a net on each output
# New flops take the scan twin that every flop of the chip has.
set new_cells {}
set new_flops {}
foreach fields $lines {
    lassign $fields kind name master
    if {$kind ni {cell flop}} continue
    if {$kind eq "flop"} {
        set master sg13g2_sdfrbpq_1
        lappend new_flops $name
    }
    set inst [odb::dbInst_create $block [master_of $master] $name]
    if {$inst eq "NULL"} { error "eco-function: cannot make $name" }
    dict set new_cells $name $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block ${name}_[[$iterm getMTerm] getName]]
            $iterm connect $net
        }
    }
}
puts "eco-function: [dict size $new_cells] cells made, [llength $new_flops] of them flops"

# Resolve a reference to the net that carries it
proc reference_net {reference} {
    set kind [lindex $reference 0]
    switch $kind {
        new {
            lassign [split [lindex $reference 1] /] name pin
            if {![dict exists $::new_cells $name]} { error "eco-function: $name was not made" }
            return [[find_iterm [dict get $::new_cells $name] $pin] getNet]
        }
        db {
            set net [[find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
            if {$net eq "NULL"} { error "eco-function: [lindex $reference 1]/[lindex $reference 2] drives no net" }
            return $net
        }
        default { error "eco-function: reference $reference cannot be resolved here" }
    }
}

# Put a tie cell beside one load
set ties 0
proc tie_net {value} {
    incr ::ties
    set name ${::eco_prefix}_tie_$::ties
    set inst [odb::dbInst_create $::block [master_of [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
    dict set ::new_cells $name $inst
    set net [odb::dbNet_create $::block ${name}_net]
    [find_iterm $inst [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    return $net
}

# Connect the copied cells' inputs
set wanted {}
foreach fields $lines {
    lassign $fields kind name pin
    if {$kind ne "pin"} continue
    set reference [lrange $fields 3 end]
    set iterm [find_iterm [dict get $new_cells $name] $pin]
    if {[lindex $reference 0] eq "tie"} {
        $iterm connect [tie_net [lindex $reference 1]]
    } else {
        $iterm connect [reference_net $reference]
    }
    if {[lindex $reference 0] eq "db"} { lappend wanted $iterm }
}

# Reconnect the changed endpoints, noting the nets that they leave
set left_nets {}
set endpoints {}
foreach fields $lines {
    lassign $fields kind name pin
    if {$kind ne "end"} continue
    if {$name eq "PORT"} { error "eco-function: the chip's ports are driven by pads, and $pin cannot change" }
    set iterm [find_iterm [find_inst $name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set left_nets [$old getName] $old }
    $iterm disconnect
    set reference [lrange $fields 3 end]
    if {[lindex $reference 0] eq "tie"} {
        $iterm connect [tie_net [lindex $reference 1]]
    } else {
        $iterm connect [reference_net $reference]
    }
    lappend endpoints $iterm
    if {[lindex $reference 0] eq "db"} { lappend wanted $iterm }
}
puts "eco-function: [llength $endpoints] endpoints reconnected"

# Sweep the logic that drives nothing now
# Only cells behind the nets that the endpoints left are looked at. Antenna
# diodes go with their net.
proc live_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} { incr count }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}
set touched {}
foreach name [dict keys $left_nets] { dict set touched $name 1 }
set removed {}
set swept {}
set dead_nets {}
set queue [dict values $left_nets]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[live_loads $net] > 0} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match *lgcp* [$master getName]]} continue
    if {[llength [lsearch -all [lmap i [$driver getITerms] {$i isOutputSignal}] 1]] != 1} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend queue $input
            dict set touched [$input getName] 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $diode_cell} {
            lappend removed [list [$inst getName] $diode_cell]
            lappend swept $inst
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    lappend swept $driver
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict unset touched [$net getName]
    lappend dead_nets [$net getName]
}
foreach inst $swept {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
}
puts "eco-function: [llength $removed] cells swept"

# Place each new cell at the centre of what it connects, in a few sweeps
# Cells of the database stand still. New cells start at the centre of their
# database neighbours and then follow their new neighbours too.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Take the centre of a new cell's neighbours, new ones where placed already
proc neighbour_centre {name inst with_new} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            set other_name [$neighbour getName]
            if {$other_name eq $name} continue
            if {[dict exists $::new_cells $other_name]} {
                if {!$with_new || ![dict exists $::place $other_name]} continue
                lassign [dict get $::place $other_name] x y
            } else {
                lassign [cell_centre $neighbour] x y
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set place {}
dict for {name inst} $new_cells {
    set centre [neighbour_centre $name $inst 0]
    if {$centre ne ""} { dict set place $name $centre }
}
for {set sweep 0} {$sweep < 20} {incr sweep} {
    dict for {name inst} $new_cells {
        set centre [neighbour_centre $name $inst 1]
        if {$centre eq ""} { error "eco-function: $name connects to nothing placed" }
        dict set place $name $centre
    }
}

# Hang each new load on the nearest net of its driver's buffer tree
# A clock load takes a leaf, that is a net that clocks a flop or a clock
# gate. A net below the kit's fanout limit of 8 comes first, and a net that
# the load takes over the limit is buffered by repair below.
proc tree_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[dict exists $::new_cells [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
            }
        }
    }
    return $found
}
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
proc net_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [cell_centre [$iterm getInst]] }
    }
    return {}
}
set rehung 0
foreach iterm $wanted {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $new_cells $name]} {
        lassign [dict get $place $name] x y
    } else {
        lassign [cell_centre $inst] x y
    }
    set clock [expr {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getName] eq "GATE_CLK"}]
    set best ""
    set best_distance 0
    set net [$iterm getNet]
    foreach candidate [tree_nets $net] {
        if {$clock && ![is_leaf $candidate]} continue
        set at [net_driver_place $candidate]
        if {$at eq ""} continue
        set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
        if {[live_loads $candidate] >= 8} { set distance [expr {$distance + 1e9}] }
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco-function: no net of [$net getName]'s tree can take [$inst getName]/[[$iterm getMTerm] getName]" }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr rehung
    }
    dict set touched [$best getName] 1
}
puts "eco-function: [llength $wanted] loads on database nets, $rehung of them moved to a nearer net of the same tree"

# Stitch each new flop into the chain of the nearest flop
# The new flop takes that flop's scan input and feeds it in turn, so the
# chain grows by one.
set scan_report {}
foreach name $new_flops {
    set flop [dict get $new_cells $name]
    lassign [dict get $place $name] x y
    set nearest ""
    set nearest_distance 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [dict exists $new_cells [$inst getName]]} continue
        lassign [cell_centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    set link [find_iterm $nearest SCD]
    set link_net [$link getNet]
    [find_iterm $flop SCD] connect $link_net
    [find_iterm $flop SCE] connect [[find_iterm $nearest SCE] getNet]
    $link disconnect
    $link connect [[find_iterm $flop Q] getNet]
    dict set touched [$link_net getName] 1
    dict set touched [[[find_iterm $nearest SCE] getNet] getName] 1
    lappend scan_report [list $name [$nearest getName]]
    puts "eco-function: $name goes ahead of [$nearest getName] in its scan chain"
}

# Find the chain of a flop by walking its scan inputs back to the pad
proc chain_input {inst} {
    set iterm [find_iterm $inst SCD]
    for {set step 0} {$step < 20000} {incr step} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { error "eco-function: the scan path through [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdfrbpq_* $master]} {
            set iterm [find_iterm $driver SCD]
        } elseif {$master eq "ecu"} {
            set iterm [find_iterm $driver scan_in]
        } elseif {[string match sg13g2_IOPadIn* $master]} {
            return [[lindex [[[find_iterm $driver pad] getNet] getBTerms] 0] getName]
        } else {
            set inputs {}
            foreach other [$driver getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                    lappend inputs $other
                }
            }
            if {[llength $inputs] != 1} { error "eco-function: the scan path passes $master [$driver getName], which has [llength $inputs] inputs" }
            set iterm [lindex $inputs 0]
        }
    }
    error "eco-function: the scan path of [$inst getName] does not end"
}
set chain_lines {}
set file [open $::env(RELEASE_CHAINS)]
while {[gets $file line] >= 0} { lappend chain_lines $line }
close $file
foreach item $scan_report {
    set scan_in [chain_input [dict get $new_cells [lindex $item 0]]]
    set found 0
    for {set index 0} {$index < [llength $chain_lines]} {incr index} {
        set fields [split [lindex $chain_lines $index] " "]
        if {[lindex $fields 1] ne $scan_in} continue
        lset fields 3 [expr {[lindex $fields 3] + 1}]
        lset chain_lines $index [join $fields " "]
        set found 1
    }
    if {!$found} { error "eco-function: no chain starts at $scan_in" }
    puts "eco-function: [lindex $item 0] joins the chain from $scan_in"
}
set file [open $build_dir/scan_chains.txt w]
puts $file [join $chain_lines \n]
close $file

# Legalize the new cells with every start cell locked
dict for {name inst} $new_cells {
    lassign [dict get $place $name] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set displacement [setting_from_env ECO_MAX_DISPLACEMENT $max_displacement]
legalize_new $start_cells $displacement
set far 0
dict for {name inst} $new_cells {
    lassign [dict get $place $name] x y
    lassign [$inst getLocation] px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$distance > $far} { set far $distance }
}
puts "eco-function: new cells legalized, the farthest [format %.1f $far] um from its wanted place"

# Buffer and size the new logic on placement estimates, then legalize again
# Only the nets that the ECO touched may be buffered. ABC's netlist is
# unbuffered, so the copied cones come with nets over the fanout limit, and
# their paths are repaired for setup with the routing stage's margin on the
# legal places, since legalization moved cells up to 296 um in trial E6. Pin
# swaps and clones are left out, because they connect cells to held nets
# (ODB-0373).
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}
leave_out_forwarded_outputs
estimate_parasitics -placement
repair_design

# Repair the shift mode's fanout and slew as well
# The functional mode holds scan_en constant, so its repair never saw the
# scan-enable nets that the new flops joined: two came to 10 loads in run
# 18. Put in by the timing round after setup repair, as in run 19, the
# buffers cost 0.512 ns of setup, so they go in here, ahead of it.
in_mode shift { repair_design }
in_mode func {}
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
foreach net [$block getNets] { $net setDoNotTouch 0 }
set added_names {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend added_names [$inst getName] }
}
puts "eco-function: [expr {[llength $added_names] - [dict size $new_cells]}] cells added by repair"
set displaced [legalize_new $start_cells $displacement]
puts "eco-function: [llength $displaced] resized start cells moved to fit"

write_db $build_dir/eco_placed.odb

# Route the nets whose pins changed
foreach name $added_names {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco-function: $rerouted nets to route"
global_route -end_incremental
global_connect

# Drop the swept nets only now
# A net destroyed inside the incremental session crashed the global router
# when it updated its dirty routes.
foreach name $dead_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
set markers [route_and_repair_antennas $build_dir/eco_route_drc.rpt $diode_cell]

# Take out the swept cells only now
# They stand unconnected through routing, because repair_antennas crashed on
# cells destroyed inside the incremental session (run 18's trial, signal 11
# in setDiodeLoc).
set freed {}
foreach inst $swept {
    set box [$inst getBBox]
    lappend freed [list [$box yMin] [$box xMin] [$box xMax]]
    odb::dbInst_destroy $inst
}

# Put the fill back around the new cells
# Fill goes in after routing, so that antenna repair finds free sites.
set new_names {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend new_names $name
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
        lappend resized $name
    }
}
foreach name $displaced {
    lassign [dict get $start_cells $name] master x y
    lappend freed [list $y $x [expr {$x + [[master_of $master] getWidth]}]]
}
lassign [put_back_fill $fillers [concat $new_names $resized] $freed $fill_cells ${eco_prefix}_fill $site_width] dropped filled
global_connect
check_placement -verbose
puts "eco-function: [expr {[llength $fillers] - [llength $dropped]}] fillers put back, [llength $dropped] covered by new cells, $filled new fillers in the gaps"

# List what the frozen check will see
set file [open $build_dir/eco_changes.txt w]
puts $file "# removed: cells of the release that the ECO took out, and the fillers under new cells"
foreach item $removed { puts $file "removed [join $item { }]" }
foreach name $dropped { puts $file "filler $name" }
puts $file "# moved: start cells that repair resized and legalization moved to fit"
foreach name $displaced { puts $file "moved $name" }
puts $file "# flop: flops that the ECO added"
foreach name $new_flops { puts $file "flop $name" }
puts $file "# added: other cells that the ECO added"
foreach name $new_names {
    if {$name ni $new_flops && ![string match ${eco_prefix}_fill_* $name]} {
        puts $file "added $name [[[$block findInst $name] getMaster] getName]"
    }
}
close $file
write_db $build_dir/eco_route.odb

# Time on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_route.spef
read_routed_parasitics $build_dir/eco_route.spef
leave_out_forwarded_outputs
set report [open $build_dir/eco_function.rpt w]
puts $report "cells copied from the patched netlist: [dict size $new_cells] ([llength $new_flops] flops)"
puts $report "cells added by repair: [expr {[llength $added_names] - [dict size $new_cells]}]"
puts $report "cells swept: [llength $removed], fillers under new cells: [llength $dropped]"
puts $report "nets routed again: $rerouted"
puts $report "router markers: $markers"
puts $report [scene_slacks]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $build_dir/eco_function.rpt]
