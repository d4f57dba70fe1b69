# Chip clock tree

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
set started [clock seconds]
set_thread_count [setting_from_env THREADS 4]
source flow/repair.tcl
source flow/hold_record.tcl

# Buffer long clock wires with strong buffers only
# Left to choose, the resizer put buf_2 repeaters into the tree, one of them
# 0.44 ns slow once globally routed. The limit lies above the trunk's spacing.
proc repair_clock_wires {} {
    global clock_wire_limit
    set weak [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}]
    set_dont_use $weak
    repair_clock_nets -max_wire_length $clock_wire_limit
    unset_dont_use $weak
}
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read both corners, both modes' constraints and the wire model
source flow/gsc/timing.tcl
read_timing 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Take the SRAMs' and tiles' clock pins off the net
# The tree builder puts both on one macro tree, which clocks the SRAMs early and the tiles late. The SRAMs
# are hung on the register tree once it is built, and the tiles get branches of their own from the trunk.
set sram_clocks {}
set tile_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
        set pin [$inst findITerm A_CLK]
        lappend sram_clocks $pin
    } elseif {$master eq "ecu"} {
        set pin [$inst findITerm clk]
        lappend tile_clocks $pin
    } else {
        continue
    }
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM and [llength $tile_clocks] tile clock pins taken off the tree"

# Find the spine, between the west column and the tiles
set tile_x [$core xMax]
set west_x [$core xMin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ecu"} {
        set tile_x [expr {min($tile_x, [[$inst getBBox] xMin])}]
    } elseif {[$master getName] in $sram_masters} {
        set west_x [expr {max($west_x, [[$inst getBBox] xMax])}]
    }
}
set spine_x [expr {($west_x + $tile_x) / 2}]

# Put the hub on the spine, level with the register tree's loads
# The flops and clock gates lie in the west column and above the tiles, so
# their centre is near the spine's north end. The trunk ends there and the
# tree is built from it, which keeps the tree's root wire short.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
set loads {}
set sum_y 0
foreach iterm [$pad_net getITerms] {
    if {$iterm eq $pad_pin} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    incr sum_y $y
}
set hub_y [expr {$sum_y / [llength $loads]}]
puts [format "cts: hub at %.1f %.1f um" [expr {double($spine_x) / $dbu}] [expr {double($hub_y) / $dbu}]]

# Lay the trunk from the clock pad to the hub
# The trunk runs north through the west gutter to the logic band, east
# through the band and north along the spine. Its first buffer stands at the
# core's edge above the pad. The trunk's wires are cheap against a buffer's
# own delay (about 10 ps of RC for 700 um of Metal4 against 0.11 ns for a
# buf_16 at slow), so the buffers stand trunk_spacing apart and the trunk's
# nets stay below the clock wire repair's limit.
lassign [$pad_pin getAvgXY] found pad_x pad_y
set seg_box [[instance_of RM_IHPSG13_1P_1024x64_c2_bm_bist] getBBox]
set band_y [expr {[$seg_box yMax] + round(($sram_halo + 20.0) * $dbu)}]
set gutter_x [expr {[$core xMin] + round(10.0 * $dbu)}]
set corners [list [list $pad_x [$core yMin]] [list $gutter_x [$core yMin]] [list $gutter_x $band_y] \
    [list $spine_x $band_y] [list $spine_x $hub_y]]
set step [expr {round($trunk_spacing * $dbu)}]
set points [list [lindex $corners 0]]
set carry 0
for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x1 y1
    lassign [lindex $corners $i] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    for {set at [expr {$step - $carry}]} {$at < $length} {incr at $step} {
        lappend points [list [expr {$x1 + ($x2 - $x1) * $at / max($length, 1)}] [expr {$y1 + ($y2 - $y1) * $at / max($length, 1)}]]
    }
    set carry [expr {$length - ($at - $step)}]
}
if {$carry < $step / 4} { set points [lrange $points 0 end-1] }
lappend points [list $spine_x $hub_y]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set net $pad_net
set index 0
set trunk_nets {}
foreach point $points {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_[incr index]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_${index}_net]
    $net setSigType CLOCK
    lappend trunk_nets $net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
set trunk_net [$net getName]
set trunk_hub clock_trunk_$index
puts "cts: trunk of $index $trunk_buffer from u_pad_clk, [llength $loads] loads moved to $trunk_net"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement

# Build the tree below the trunk, with leaves no larger than the fanout limit
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -balance_levels -dont_use_dummy_load

# Move each tree buffer and clock gate to the centre of its loads, from the leaves up
# The builder's branch points often land on the tiles or SRAMs, and legalizing
# them packed whole tree levels into free rows of the spine, with loads up to
# 2 mm away and 1 ns of skew among the free-running flops. The clock gates move
# with their trees, since a gate left behind drives its tree over a long wire.
proc clock_input {inst} {
    return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
}
proc clock_output {inst} {
    return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
}
proc is_clock_cell {inst} {
    return [expr {[string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}
proc tree_depth {inst} {
    set depth 0
    while {1} {
        set driver ""
        foreach iterm [[[clock_input $inst] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_clock_cell $driver]} { return $depth }
        incr depth
        set inst $driver
    }
}
set tree {}
foreach inst [$block getInsts] {
    if {[is_clock_cell $inst]} { lappend tree [list $inst [tree_depth $inst]] }
}
foreach item [lsort -integer -index 1 -decreasing $tree] {
    set inst [lindex $item 0]
    set output [clock_output $inst]
    set x 0
    set y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        incr loads
    }
    if {$loads == 0} continue
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
}
puts "cts: [llength $tree] tree buffers and clock gates moved to their loads' centres"
# A buffer whose loads surround a macro can land where no row is free within
# that reach, so the flow's own limit then applies.
proc legalize_tree {} {
    global tree_displacement max_displacement
    if {[catch {detailed_placement -max_displacement $tree_displacement} message]} {
        puts "cts: $message; legalizing again within the flow's limit of $max_displacement um"
        detailed_placement -max_displacement $max_displacement
    }
}
legalize_tree

# Split tree nets that drive more than the fanout limit
# The builder gave the root of u_comp's product_clk tree 16 loads in run 10,
# against the kit's limit of 8. Each such net's loads are split by place into
# groups of at most the limit, each behind a copy of the net's driver.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $cts_cluster_size} continue
    set source [$driver getInst]
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} continue
    set sorted {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend sorted [list $iterm $x $y]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set groups [expr {([llength $sorted] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name [$source getName]_split_$group
        set buffer [odb::dbInst_create $block [$source getMaster] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $branch
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    incr split
    puts "cts: [$net getName] split into $groups branches of at most $size loads"
}
if {$split} { legalize_tree }

# Buffer the long clock wires that the move leaves
# A repeater moves onto its load, so a branch whose loads lie far apart spans
# up to 2 mm unbuffered, which global routing timed at several ns.
estimate_parasitics -placement
repair_clock_wires

# Balance the register tree by arrival, in three rounds
source flow/gsc/clock_balance.tcl
foreach {mode sdc} $timing_modes {
    in_mode $mode { set_propagated_clock [all_clocks] }
}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set target [clock_balance::run [$block findNet $trunk_net]]
}

# Buffer the wires that the moves leave, and balance once more
# The taps below are chosen against this last target.
estimate_parasitics -placement
repair_clock_wires
estimate_parasitics -placement
set target [clock_balance::run [$block findNet $trunk_net]]
estimate_parasitics -placement

# Find the tree net whose arrival suits a clock pin
# The candidates are the trunk's buffers and the register tree's, while
# their nets have room below the fanout limit. Each is scored by its arrival
# plus the wire to the pin against the wanted arrival, with a small charge
# for distance, within the clock wire limit.
proc tap_nodes {} {
    global trunk_net
    set nodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clock_trunk_* $name] || [string match "clkbuf_*_${trunk_net}_regs" $name]} {
            lappend nodes $inst
        }
    }
    return $nodes
}
proc pick_tap {nodes x y wanted} {
    global cts_cluster_size clock_wire_limit
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_score 0.0
    foreach node $nodes {
        if {[llength [[[$node findITerm X] getNet] getITerms]] - 1 >= $cts_cluster_size} continue
        lassign [[$node findITerm X] getAvgXY] found node_x node_y
        set distance [expr {double(abs($node_x - $x) + abs($node_y - $y)) / $dbu}]
        if {$distance > $clock_wire_limit} continue
        set arrival [get_property [get_pins [$node getName]/X] arrival_max_rise]
        set estimate [expr {$arrival + $clock_balance::per_um * $distance}]
        set score [expr {abs($estimate - $wanted) + 0.0002 * $distance}]
        if {$best eq "" || $score < $best_score} {
            set best $node
            set best_score $score
            set best_estimate $estimate
        }
    }
    if {$best eq ""} { error "cts: no tree buffer with room within $clock_wire_limit um of [expr {$x / $dbu}] [expr {$y / $dbu}]" }
    return [list $best $best_estimate]
}

# Hang each SRAM clock pin on the tree
# Picked by distance, u_ring's SRAM landed on the register tree's root net in
# run 10, 1.9 ns before the flops around it.
set nodes [tap_nodes]
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found x y
    lassign [pick_tap $nodes $x $y $target] best estimate
    $pin connect [[$best findITerm X] getNet]
    puts [format "cts: %s hung on %s, estimated at %.3f ns against %.3f ns" \
        [[$pin getInst] getName] [$best getName] $estimate $target]
}

# Give each tile a buffer at its clock pin, fed from the net that suits it
# A tile's flops see its pin's arrival plus the tile's own tree, tile_insertion
# at slow, so the buffer's input is wanted that much and one buffer's delay
# ahead of the chip's flops.
set tile_master [[ord::get_db] findMaster $tile_buffer]
set tile_wanted [expr {$target - $tile_insertion - $tile_buffer_delay}]
foreach pin $tile_clocks {
    lassign [$pin getAvgXY] found x y
    set place_x [expr {$x - round(10.0 * $dbu)}]
    lassign [pick_tap $nodes $place_x $y $tile_wanted] best estimate
    set tile [[$pin getInst] getName]
    set name clock_tile_[regsub -all {\W+} $tile _]
    set buffer [odb::dbInst_create $block $tile_master $name]
    [$buffer findITerm A] connect [[$best findITerm X] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $place_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked from %s, estimated at %.3f ns against %.3f ns" $tile [$best getName] $estimate $tile_wanted]
}

# Tap the input domain's test clock mux by trial
# In shift, test_mode selects clk for the ev_clk domain through a clock mux,
# so the domain's 642 flops join the register tree's in one skew. Run 13 hung
# the mux by a fixed 1.1 ns allowance for the mux and the domain's tree, where
# they took 1.45 ns, and the domain's flops reached 2.808 to 3.253 ns in shift
# against 2.199 to 2.653 ns for the rest (1.053 ns of skew, slow, flat).
# Each candidate tap is connected and timed here instead, and the one that
# gives the least skew over both sets of flops is kept. Routing brought the
# input domain ev_route_lead closer to the rest than the placement estimate
# put it (run 13: 0.890 ns between the two means before routing, 0.730 ns in
# sign-off's flat timing), so the domain's flops count that much earlier.
# A tree net beyond the clock wire limit feeds the mux through a buffer of
# its own halfway, and a nearer one may too, for a later arrival. The tester
# drives the event inputs 5 ns after the clock edge in shift, so their hold
# asks for no early tap.
set test_mux ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" && [string match *u_input_clock* [$inst getName]]} {
        set test_mux [$inst findITerm A1]
    }
}
if {$test_mux eq ""} { error "cts: no clock mux of the input domain" }
set ev_flops [clock_balance::flops_below [[[$test_mux getInst] findITerm X] getNet]]
set clk_flops [clock_balance::flops_below [$block findNet $trunk_net]]

# Skew over both sets of flops
proc shift_skew {} {
    global ev_flops clk_flops ev_route_lead
    lassign [clock_balance::arrival_range $clk_flops] clk_low clk_high
    lassign [clock_balance::arrival_range $ev_flops $ev_route_lead] ev_low ev_high
    return [list [expr {max($clk_high, $ev_high) - min($clk_low, $ev_low)}] $ev_low $ev_high $clk_low $clk_high]
}

# Rank the candidates by estimate
# The domain's flops should straddle the rest's middle, so the mux input is
# wanted where the middle of their range lands on the middle of the rest's.
# The SRAM and tile taps above changed the tree's loads, so time it afresh.
estimate_parasitics -placement
lassign [shift_skew] skew ev_low ev_high clk_low clk_high
set mux_now [clock_balance::arrival $test_mux]
set mux_wanted [expr {$mux_now - (($ev_low + $ev_high) - ($clk_low + $clk_high)) / 2.0}]
puts [format "cts: input domain %.3f to %.3f ns (less %.3f ns), rest %.3f to %.3f ns, mux input wanted at %.3f ns" \
    $ev_low $ev_high $ev_route_lead $clk_low $clk_high $mux_wanted]
lassign [$test_mux getAvgXY] found mux_x mux_y
set candidates {}
foreach node [tap_nodes] {
    set output [$node findITerm X]
    if {[llength [[$output getNet] getITerms]] - 1 >= $cts_cluster_size} continue
    lassign [$output getAvgXY] found node_x node_y
    set distance [expr {double(abs($node_x - $mux_x) + abs($node_y - $mux_y)) / $dbu}]
    if {$distance > 2 * $clock_wire_limit} continue
    set estimate [expr {[clock_balance::arrival $output] + $clock_balance::per_um * $distance}]
    if {$distance <= $clock_wire_limit} {
        lappend candidates [list $node 0 $estimate [expr {abs($estimate - $mux_wanted)}]]
    }
    set estimate [expr {$estimate + $tile_buffer_delay}]
    lappend candidates [list $node 1 $estimate [expr {abs($estimate - $mux_wanted)}]]
}
if {[llength $candidates] == 0} {
    error "cts: no tree net with room within [expr {2 * $clock_wire_limit}] um of the test clock mux"
}
set candidates [lrange [lsort -real -index 3 $candidates] 0 5]

# Connect the mux to a candidate, with its own buffer if it has one
set mux_master [[ord::get_db] findMaster $tile_buffer]
proc tap_mux {node buffered} {
    global test_mux mux_master mux_x mux_y block
    set source [[$node findITerm X] getNet]
    $test_mux disconnect
    if {!$buffered} {
        $test_mux connect $source
        return ""
    }
    lassign [[$node findITerm X] getAvgXY] found node_x node_y
    set buffer [odb::dbInst_create $block $mux_master clock_test_mux]
    set net [odb::dbNet_create $block clock_test_mux_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $test_mux connect $net
    $buffer setLocation [expr {($node_x + $mux_x) / 2}] [expr {($node_y + $mux_y) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
proc untap_mux {buffer} {
    global test_mux
    $test_mux disconnect
    if {$buffer ne ""} {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Time each candidate and keep the one with the least skew
set best ""
foreach candidate $candidates {
    lassign $candidate node buffered estimate
    set buffer [tap_mux $node $buffered]
    estimate_parasitics -placement
    lassign [shift_skew] skew ev_low ev_high clk_low clk_high
    puts [format "cts: test clock mux from %s%s: estimated %.3f ns at the mux, input domain %.3f to %.3f ns, rest %.3f to %.3f ns, skew %.3f ns" \
        [$node getName] [expr {$buffered ? " through a buffer" : ""}] $estimate $ev_low $ev_high $clk_low $clk_high $skew]
    if {$best eq "" || $skew < [lindex $best 2]} { set best [list $node $buffered $skew] }
    untap_mux $buffer
}
lassign $best node buffered skew
tap_mux $node $buffered
estimate_parasitics -placement
puts [format "cts: %s/A1 tapped off %s%s, shift skew %.3f ns by the estimate" [[$test_mux getInst] getName] \
    [$node getName] [expr {$buffered ? " through clock_test_mux" : ""}] $skew]

# Legalize the tree and report its budget
detailed_placement -max_displacement $max_displacement
check_placement -verbose
write_db $build_dir/6_cts_tree.odb
source flow/gsc/clock_budget.tcl
file delete $build_dir/cts_budget.rpt
estimate_parasitics -placement
clock_budget $build_dir/cts_budget.rpt "tree built, placement estimate"

# Time with the tree
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    in_mode $mode { set_propagated_clock [all_clocks] }
}
estimate_parasitics -placement
repair_clock_wires
estimate_parasitics -placement

# Repair slew and capacitance again
# Moved clock gates leave their enables long, and the scan links of the
# output flops are never timed in this mode, so both need buffers here.
repair_design
estimate_parasitics -placement
puts "cts: after the tree"
puts [scene_slacks]

# Repair setup, then hold, in both modes at both corners
leave_out_forwarded_outputs
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains 3
repair_timing -setup -setup_margin $setup_margin -skip_buffering
hold_record cts {repair_timing -hold -hold_margin $hold_margin}
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
global_connect

# Report the tree and the timing
clock_budget $build_dir/cts_budget.rpt "after repair, placement estimate"
file delete $build_dir/cts_clock.rpt
foreach corner {slow fast} {
    tee -file $build_dir/cts_clock.rpt -append -quiet [list report_clock_latency -scenes func_$corner]
}
report_scenes $build_dir/cts_timing.rpt
set report [open $build_dir/cts.rpt w]
puts $report [scene_slacks]
puts $report "forwarded outputs left out (timed one corner at a time)"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $build_dir/cts.rpt]

write_db $build_dir/6_cts.odb
