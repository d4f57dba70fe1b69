# Chip placement

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
source flow/repair.tcl
set started [clock seconds]
set_thread_count 4
read_db $build_dir/4_pdn.odb
foreach lib [corner_libs slow_1p08V_125C] { read_liberty $lib }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the constraints and the wire model
read_sdc $func_sdc
source $platform/setRC.tcl

# Free scan enable, so that repair sees the shift paths' hold too
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Keep pads, latches and test cells out of repair
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# Keep the weakest buffer out of fanout repair
# The kit's fanout limit of 8 makes the resizer split about a thousand nets
# into chains of its smallest buffer. In run 10 four buf_1 of such a chain,
# each driving 6 to 8 loads at 0.42 to 0.57 ns, sat on the failing path.
set_dont_use [get_lib_cells sg13g2_buf_1]

# Guide units to their pins and neighbours
# The placer's inclusive regions diverge here (GPL-0304), so the guides are soft: after the initial placement each
# guided unit's cells are moved into their box, and the main placement starts from there and may pull them out.
set seg_box [[instance_of RM_IHPSG13_1P_1024x64_c2_bm_bist] getBBox]
set cmat_box [[instance_of RM_IHPSG13_1P_64x64_c2_bm_bist] getBBox]
set ring_box [[instance_of RM_IHPSG13_1P_1024x16_c2_bm_bist] getBBox]
set tile_x [$core xMax]
set column_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecu"} continue
    set tile_x [expr {min($tile_x, [[$inst getBBox] xMin])}]
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
}
set margin [expr {round($guide_margin * $dbu)}]
set halo [expr {round($sram_halo * $dbu)}]
set column_middle [expr {([$core yMin] + $column_top) / 2}]
set column_sixth [expr {($column_top - [$core yMin]) / 6}]
set west_half [expr {[$core xMin] + [$seg_box getDX] / 2}]
set regions [dict create \
    band [list [$core xMin] [expr {[$seg_box yMax] + $halo}] [$seg_box xMax] [expr {[$cmat_box yMin] - $halo}]] \
    band_west [list [$core xMin] [expr {[$seg_box yMax] + $halo}] $west_half [expr {[$cmat_box yMin] - $halo}]] \
    spine_middle [list [expr {[$seg_box xMax] - [$seg_box getDX] / 3}] [expr {$column_middle - $column_sixth}] $tile_x \
        [expr {$column_middle + $column_sixth}]] \
    north_east [list [expr {[$ring_box xMin] - [$ring_box getDX]}] [$ring_box yMin] [$core xMax] [$ring_box yMax]] \
    north_edge [list $tile_x [expr {[$core yMax] - $margin}] [$core xMax] [$core yMax]] \
    charge_strip [list [$seg_box xMax] $column_top [$core xMax] [$core yMax]]]
set guide_boxes [dict create]
dict for {guide spec} $guides {
    dict set guide_boxes $guide [dict get $regions [lindex $spec 0]]
}
set guide_members [dict create]
dict for {guide spec} $guides {
    set patterns [lindex $spec 1]
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    dict set guide_members $guide $members
}

# Place initially, then seed the guided units in their boxes
global_placement -skip_nesterov_place -density $place_density
foreach guide [dict keys $guides] {
    lassign [dict get $guide_boxes $guide] x1 y1 x2 y2
    foreach inst [dict get $guide_members $guide] {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {max($x1, min($x, $x2 - $width))}] [expr {max($y1, min($y, $y2 - $height))}]
    }
}

# Place globally, weighing timing and routability
global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

# Stitch four chains by location, each from its ev_d pin to its res_d mux
# Each band of the core, south to north, takes one chain, with its share of
# the tiles in the east column. The chain runs east through the lower half
# of its band, through its tiles, and back west through the upper half.
source flow/scan.tcl
set tile_length [scan_tile_length $ecu_scan_report]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecu"} {
        lappend tiles [list $inst {*}[$inst getLocation]]
    }
}
set tiles [lsort -integer -index 2 $tiles]
set flops [lsort -integer -index 2 [scan_flop_items]]
set total [expr {[llength $flops] + [llength $tiles] * $tile_length}]
set first_flop 0
set first_tile 0
set chains [dict create]
foreach chain {0 1 2 3} tile_count $scan_tiles_per_chain {
    set chain_tiles [lrange $tiles $first_tile [expr {$first_tile + $tile_count - 1}]]
    incr first_tile $tile_count
    set flop_count [expr {$chain == 3 ? [llength $flops] - $first_flop : \
        round(double($total) / 4 - $tile_count * $tile_length)}]
    set band [lrange $flops $first_flop [expr {$first_flop + $flop_count - 1}]]
    incr first_flop $flop_count
    lassign [scan_loop $band [expr {round($scan_column_width * $dbu)}]] lower upper
    set elements {}
    foreach inst $lower {
        lappend elements [list $inst SCD Q]
    }
    foreach tile $chain_tiles {
        lappend elements [list [lindex $tile 0] scan_in scan_out]
    }
    foreach inst $upper {
        lappend elements [list $inst SCD Q]
    }
    set elements [scan_keep_end $elements]
    set source [[[$block findInst u_pad_ev_d$chain] findITerm p2c] getNet]
    set sink [[$block findInst "u_core.g_scan_out\\\[$chain\\\].u_test_mux.u_mux"] findITerm A1]
    scan_stitch $chain $source $elements $sink
    dict set chains $chain [dict create in "ev_d\[$chain\]" out "res_d\[$chain\]" \
        length [expr {[llength $band] + $tile_count * $tile_length}]]
}
if {$first_tile != [llength $tiles]} {
    error "place: the chains take $first_tile of [llength $tiles] tiles"
}
scan_report $build_dir/scan_chains.txt $chains

# Give every tie load a tie cell of its own, nearby
# Synthesis leaves one tie-high cell for the whole chip (the flops without a reset tie RESET_B high), and that one net
# would otherwise cross the die and dominate the congestion.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Pull the flops that take SRAM read data to the read pins, just outside the halo
set moved 0
foreach master $sram_masters {
    set sram [instance_of $master]
    set box [$sram getBBox]
    set step [expr {round(($sram_halo + 1.0) * $dbu)}]
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $sram || [[$load getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} continue
            set height [[$flop getMaster] getHeight]
            set y [expr {$pin_y > [$box yMin] + [$box getDY] / 2 ? [$box yMax] + $step : [$box yMin] - $step - $height}]
            $flop setLocation $pin_x $y
            incr moved
        }
    }
}
puts "place: $moved SRAM read flops pulled to their pins"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup on the core's own paths
# Keep the forwarded outputs out of this repair: before the tree their clock has none of its pad and inverter delay,
# so they read about 4 ns short, and the repair would only buffer them in vain.
set forwarded_outputs [get_ports {res_d[*] res_valid chg_code[*] chg_dir[*] chg_strobe}]
set_false_path -setup -to $forwarded_outputs
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains 3
repair_timing -setup -setup_margin $setup_margin -skip_buffering
unset_path_exceptions -setup -to $forwarded_outputs

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

write_db $build_dir/5_place.odb

# Report how closely each unit kept to its guide
set report [open $build_dir/place_guides.rpt w]
foreach guide [dict keys $guides] {
    lassign [dict get $guide_boxes $guide] x1 y1 x2 y2
    set inside 0
    foreach inst [dict get $guide_members $guide] {
        lassign [$inst getLocation] x y
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { incr inside }
    }
    set count [llength [dict get $guide_members $guide]]
    puts $report [format "%-10s %6d cells, %5.1f%% inside box %.1f %.1f %.1f %.1f" $guide $count \
        [expr {$count ? 100.0 * $inside / $count : 0}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
set capture {}
foreach inst [dict get $guide_members u_evin] {
    if {[string match "u_core.u_evin.u_capture.*" [$inst getName]]} {
        lappend capture [expr {double([lindex [$inst getLocation] 0] - [$core xMin]) / $dbu}]
    }
}
if {[llength $capture]} {
    puts $report [format "u_evin capture flops: %d, %.1f um from the west core edge on average, %.1f um at most" \
        [llength $capture] [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}] [tcl::mathfunc::max {*}$capture]]
}
close $report

# Route globally to see the congestion, then time on the placement's own estimate
# The layer adjustments are set only now, because the placer reads them too and would inflate the cells.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Clock nets are left out: they are still unbuffered here, and the tree builds them later.
# Delete the old congestion report first, because global_route writes none when nothing overflows.
file delete -force $build_dir/place_congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets $congestion_fanout_limit \
    -congestion_report_file $build_dir/place_congestion.rpt -verbose
estimate_parasitics -placement

# Report slow-corner timing
# Before the tree the forwarded clocks carry no latency of their own, so the outputs timed against them are
# counted apart from the core's paths.
set report $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set outputs [lmap port [all_outputs] { get_full_name $port }]
set slacks [dict create core {} outputs {}]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    dict lappend slacks [expr {$endpoint in $outputs ? "outputs" : "core"}] [get_property $path slack]
}
set summary [open $build_dir/place_timing_summary.rpt w]
dict for {kind values} $slacks {
    set worst 0.0
    set total 0.0
    set odd 0
    foreach value $values {
        if {![string is double -strict $value]} {
            incr odd
            continue
        }
        set worst [expr {min($worst, $value)}]
        if {$value < 0} { set total [expr {$total + $value}] }
    }
    puts $summary [format "%-8s %6d endpoints  WNS %8.3f ns  TNS %10.3f ns  %d without a slack" $kind [llength $values] \
        $worst $total $odd]
}
puts $summary [format "worst hold slack %.3f ns, before the clock tree" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

# Report the SRAM read paths
set report [open $build_dir/place_sram.rpt w]
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
    set sram [instance_of $master]
    set name [$sram getName]
    set path [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max]
    set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
    set loaded 0
    set open 0
    set distances {}
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { incr open; continue }
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        incr loaded
        lassign [$iterm getAvgXY] ok pin_x pin_y
        foreach other [$net getITerms] {
            if {[$other getInst] eq $sram} continue
            lassign [$other getAvgXY] ok x y
            lappend distances [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        }
    }
    set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}]
    set far [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
    puts $report [format "%-44s read slack %s ns, %d read pins, loads %.1f um from their pin on average and %.1f um at most, %d signal pins open" \
        $name $slack $loaded $mean $far $open]
}
close $report

# Count the spine nets against its tracks
set spine_low [$seg_box xMax]
set spine_high $tile_x
set tile_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecu"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set tile_nets [$net getName] $net }
    }
}
set cuts {}
dict for {name net} $tile_nets {
    set low [$core yMax]
    set high [$core yMin]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    lappend cuts [list $low $high]
}
set worst 0
set worst_y 0
for {set y [$core yMin]} {$y < [$core yMax]} {incr y [expr {10 * $dbu}]} {
    set crossing 0
    foreach cut $cuts {
        if {[lindex $cut 0] < $y && $y < [lindex $cut 1]} { incr crossing }
    }
    if {$crossing > $worst} {
        set worst $crossing
        set worst_y $y
    }
}
set spine_width [expr {double($spine_high - $spine_low) / $dbu}]
set tracks [expr {2 * int($spine_width / 0.48)}]
set report [open $build_dir/place_spine.rpt w]
puts $report [format "spine %.2f um wide, %d vertical tracks on Metal2 and Metal4" $spine_width $tracks]
puts $report [format "%d nets reach the tiles; at most %d of them cross one horizontal cut (at %.1f um in the core)" \
    [dict size $tile_nets] $worst [expr {double($worst_y - [$core yMin]) / $dbu}]]
close $report

# Report utilization
set cell_area 0.0
set macro_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "ecu"} {
        set tile_area [expr {$tile_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $build_dir/place_utilization.rpt w]
puts $report [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $report [format "cells %.0f um2, SRAMs %.0f um2, tiles by outline %.0f um2" $cell_area $macro_area $tile_area]
puts $report [format "utilization with the tiles by outline %.1f%%" [expr {100 * ($cell_area + $macro_area + $tile_area) / $core_area}]]
puts $report [format "cell density outside the macros %.1f%%" [expr {100 * $cell_area / ($core_area - $macro_area - $tile_area)}]]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
foreach name {place_utilization place_spine place_sram place_guides place_timing_summary} { puts [exec cat $build_dir/$name.rpt] }


# Draw the placed chip
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 $build_dir/place.png
