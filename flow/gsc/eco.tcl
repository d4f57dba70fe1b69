# Chip timing ECO on the routed database

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
source flow/repair.tcl
source flow/hold_record.tcl
set started [clock seconds]
set_thread_count [setting_from_env THREADS 4]

# Take one round's input and output names
# The stage runs twice. In a trial on run 10's routed chip one round of
# sizing met setup on the global routes (+0.160 ns), and the routed,
# extracted result missed by 0.190 ns on a sibling path whose rerouted wires
# came out longer, so the second round repairs on the first round's
# extraction, and passes the chip on unchanged when nothing fails.
set from [setting_from_env ECO_FROM 7_route]
set to [setting_from_env ECO_TO 8_eco]
set stage [setting_from_env ECO_STAGE eco]
set report_file $build_dir/[string map {8_ ""} $to].rpt
read_db $build_dir/$from.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read both corners, both modes' constraints and the routed parasitics
source flow/gsc/timing.tcl
read_timing 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
read_routed_parasitics $build_dir/$from.spef
leave_out_forwarded_outputs
proc slack_line {} {
    return [string map {\n "; "} [scene_slacks]]
}
set before [slack_line]
puts "eco: before, $before"

# Re-tap the test clock mux in the first round, when the shift skew misses
# The own clock report allows 0.6 ns at slow; the step acts above 0.55 ns.
# Trial D3 on run 14's routed chip moved the mux's buffer from the hub's net
# to clock_trunk_3's: 0.612 ns became 0.468 ns, with the hold repair of the
# same round.
set eco_skew_limit 0.55
source flow/gsc/eco_clock.tcl
set clock_nets {}
if {$stage eq "eco1"} { set clock_nets [eco_clock::run] }

# Rebalance the clock trees in either round, when the flops' skew misses
# The window leaves 0.08 ns of the 0.6 ns allowed for the error of the
# prediction. The tile's sign-off put its flops 1.177 ns after its clock pin
# on average at slow, with 0.157 ns of skew (run 24).
set eco_window 0.52
set eco_tile_flops {1.09 1.27}
set skew_before [eco_clock::skew_line]
if {![llength $clock_nets]} { set clock_nets [eco_clock::balance] }

# Find the SRAM inputs near their slew limit
# The SRAMs' inputs allow 0.595 ns at slow. In run 13's routed chip a hold
# delay cell from the tree stage drove u_cmat's A_DIN[43] and a 196 um wire
# beside it, at 0.613 ns. Each such pin gets a buffer of its own, within 10%.
set sram_slew_limit [expr {0.595 * 0.9}]
set slow_sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[string match *CLK [get_full_name $pin]] || [get_property $pin slew_max] <= $sram_slew_limit} continue
        if {[tied_net [[sta::sta_to_db_pin $pin] getNet]]} continue
        lappend slow_sram_pins $pin
    }
}
puts "eco: [llength $slow_sram_pins] SRAM inputs over [format %.3f $sram_slew_limit] ns of slew"

# Pass the routed chip on unchanged when nothing fails
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [llength $slow_sram_pins] == 0 &&
    [llength $clock_nets] == 0} {
    file copy -force $build_dir/$from.spef $build_dir/$to.spef
    hold_record $stage {}
    write_db $build_dir/$to.odb
    set report [open $report_file w]
    puts $report "before: $before"
    puts $report "no violation, routed chip passed on unchanged"
    close $report
    exit
}

# Note each cell's master and place, to find what the repair touched
set was {}
foreach inst [$block getInsts] {
    dict set was [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup by sizing, then hold, inside an incremental global route
# Cells move at most 100 um across and 50 um up or down, so that few nets
# besides the repaired ones need routing again.
set eco_setup_margin 0.1
set eco_displacement {100 50}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
hold_record $stage {repair_timing -hold -hold_margin $hold_margin}

# Mend the hold misses that repair leaves (RSZ-0064)
# A delay cell goes in front of each failing cell pin whose setup slack, in
# every scene, can take the cell's delay, in up to three rounds: a
# dlygate4sd3_1 (up to 0.93 ns at slow) where 1.5 ns is free, else a buf_1
# where 0.4 ns is. In run 10 the ECO's repair left -0.123 ns of shift hold
# on the scan input into u_comp.odd_wide[25], whose functional setup had
# only 0.71 ns to spare.
set delay_cells {sg13g2_dlygate4sd3_1 1.5 sg13g2_buf_1 0.4}
set mended 0
for {set round 1} {$round <= 3} {incr round} {
    # Take every endpoint first: a slack query ends the paths' lifetime
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    set pins {}
    foreach pin $ends {
        if {[get_property $pin direction] ne "input"} continue
        set room [get_property $pin slack_max]
        foreach {cell needed} $delay_cells {
            if {$room >= $needed} {
                dict set pins [get_full_name $pin] [list $pin $cell]
                break
            }
        }
    }
    if {[dict size $pins] == 0} break
    dict for {name item} $pins {
        lassign $item pin cell
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        incr mended
        hold_record $stage {
            insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold_$mended -net_name eco_hold_${mended}_net
        }
        puts "eco: $cell in front of $name"
    }
}
puts "eco: $mended delay cells put in front of pins that hold repair left"

# Put a buffer in front of each slow SRAM input, outside the macro
set sram_buffers 0
foreach pin $slow_sram_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set offset [expr {round(($sram_pin_keepout + 2.0) * $dbu)}]
    set place_y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
    incr sram_buffers
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($place_y) / $dbu}]] \
        -buffer_name eco_sram_$sram_buffers -net_name eco_sram_${sram_buffers}_net
    puts "eco: $sram_pin_buffer in front of [get_full_name $pin]"
}
puts "eco: $sram_buffers SRAM inputs buffered"
set_placement_padding -global -left 1 -right 1
# A hold buffer at a crowded pin may find no row within that reach: those
# nets are routed again anyway, so the flow's own limit then applies.
if {[catch {detailed_placement -max_displacement $eco_displacement} message]} {
    puts "eco: $message; legalizing again within the flow's limit of $max_displacement um"
    detailed_placement -max_displacement $max_displacement
}
check_placement -verbose

# Take up the wires of every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $was $name] && [dict get $was $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net $clock_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the changed nets in detail and repair their antennas
set route_args [list -output_drc $build_dir/${to}_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_cell
    global_connect
    detailed_route {*}$route_args
}
set markers [drt::detailed_route_num_drvs]
write_db $build_dir/$to.odb

# Time on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$to.spef
read_routed_parasitics $build_dir/$to.spef
set report [open $report_file w]
puts $report "before: $before"
puts $report "after:  [slack_line]"
puts $report "clock skew before: $skew_before"
puts $report "clock skew after:  [eco_clock::skew_line]"
puts $report "nets routed again: [dict size $touched]"
puts $report "router markers: $markers"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $report_file]
