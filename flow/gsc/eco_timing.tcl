# Timing round of the chip's functional ECO

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
source flow/repair.tcl
source flow/hold_record.tcl
source flow/gsc/eco_place.tcl
set started [clock seconds]
set_thread_count [setting_from_env THREADS 4]
set from [setting_from_env ECO_FROM eco_route]
set to [setting_from_env ECO_TO final]
set stage [setting_from_env ECO_STAGE eco1_time]
read_db $build_dir/$from.odb
set block [ord::get_db_block]

# Read both corners, both modes' constraints and the routed parasitics
source flow/gsc/timing.tcl
read_timing 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_routed_parasitics $build_dir/$from.spef
leave_out_forwarded_outputs
set before [string map {\n "; "} [scene_slacks]]
puts "eco-timing: before, $before"

# Write the chip's final views
proc write_final {} {
    global build_dir to
    write_db $build_dir/$to.odb
    write_def $build_dir/$to.def
    write_verilog $build_dir/$to.v
}

# Pass the chip on unchanged when it meets the ECO's slack goals
# The goals hold the ECO chip within 10 ps of release 1.2's sign-off slack
# (+0.138 ns setup, +0.025 ns hold, run 16).
set setup_goal 0.128
set hold_goal 0.015
if {[sta::worst_slack_cmd max] >= $setup_goal && [sta::worst_slack_cmd min] >= $hold_goal} {
    hold_record $stage {}
    set file [open $build_dir/${stage}_changes.txt w]
    puts $file "# the timing round changed nothing"
    close $file
    write_final
    file copy -force $build_dir/$from.spef $build_dir/$to.spef
    set report [open $build_dir/$stage.rpt w]
    puts $report "before: $before"
    puts $report "slack goals met, passed on unchanged"
    close $report
    exit
}

# Note the cells that the ECO added, which may move and be sized
# The release's cells stay where they are, and repair buffers only the nets
# of added cells.
set added {}
foreach path [glob $build_dir/*_changes.txt] {
    if {[file tail $path] eq "${stage}_changes.txt"} continue
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line " "]
        if {[lindex $fields 0] in {added flop}} { dict set added [lindex $fields 1] 1 }
    }
    close $file
}
set start {}
set frozen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set item [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    dict set start $name $item
    if {![dict exists $added $name]} { dict set frozen $name $item }
}
set fillers [take_out_fill $fill_cells]
foreach filler $fillers {
    dict unset start [lindex $filler 0]
    dict unset frozen [lindex $filler 0]
}

# Repair setup, then hold, inside an incremental global route
global_route -start_incremental
hold_untouched_nets [dict keys $added]
# The margin is at least 20 ps over the setup goal: at the routing stage's
# 0.1 ns, a round that found +0.125 ns had nothing to repair and passed the
# chip on under the goal (run 20's trial build).
set setup_margin [expr {max($route_setup_margin, $setup_goal + 0.02)}]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
hold_record $stage {repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning}
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Legalize what changed, with the release's cells locked
set changed {}
dict for {name item} $start {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne [lindex $item 0]} { lappend changed $name }
}
set new_names {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { lappend new_names [$inst getName] }
}
set displaced [legalize_new $frozen $max_displacement]
puts "eco-timing: [llength $new_names] cells added, [llength $changed] resized, [llength $displaced] release cells moved to fit"

# Take up the wires of every net whose pins were added, resized or moved
set touched {}
foreach name [concat $new_names $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name item} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lrange $item 1 2] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco-timing: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route them in detail and repair their antennas
set markers [route_and_repair_antennas $build_dir/${stage}_drc.rpt $diode_cell]

# Put the fill back around the cells that are new, resized or moved, after
# antenna repair
set new_names {}
set covering {}
set freed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend new_names $name
        lappend covering $name
        continue
    }
    lassign [dict get $start $name] master x y
    if {[list $master $x $y] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    lappend covering $name
    if {[list $x $y] ne [$inst getLocation]} {
        lappend freed [list $y $x [expr {$x + [[master_of $master] getWidth]}]]
    }
}
lassign [put_back_fill $fillers $covering $freed $fill_cells ${stage}_fill $site_width] dropped filled
global_connect
check_placement -verbose
set file [open $build_dir/${stage}_changes.txt w]
puts $file "# filler: fillers under the cells that the timing round added or resized"
foreach name $dropped { puts $file "filler $name" }
puts $file "# moved: release cells that repair resized and legalization moved to fit"
foreach name $displaced { puts $file "moved $name" }
puts $file "# added: cells that the timing round added"
foreach name $new_names { puts $file "added $name [[[$block findInst $name] getMaster] getName]" }
close $file
write_final

# Time on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$to.spef
read_routed_parasitics $build_dir/$to.spef
set report [open $build_dir/$stage.rpt w]
puts $report "before: $before"
puts $report "after:  [string map {\n "; "} [scene_slacks]]"
puts $report "cells added: [llength $new_names], resized: [llength $changed], fillers under them: [llength $dropped]"
puts $report "nets routed again: [dict size $touched]"
puts $report "router markers: $markers"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $build_dir/$stage.rpt]
