# Chip clock tree

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
set started [clock seconds]
set_thread_count [setting_from_env THREADS 4]
source flow/repair.tcl

# Buffer clock wires longer than 300 um with strong buffers only
# Left to choose, the resizer put buf_2 repeaters into the tree, one of them
# 0.44 ns slow once globally routed.
proc repair_clock_wires {} {
    set weak [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}]
    set_dont_use $weak
    repair_clock_nets -max_wire_length 300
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

# Find the spine's centre, between the west column and the tiles
set tile_x [$core xMax]
set column_top [$core yMin]
set west_x [$core xMin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ecu"} {
        set tile_x [expr {min($tile_x, [[$inst getBBox] xMin])}]
        set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
    } elseif {[$master getName] in $sram_masters} {
        set west_x [expr {max($west_x, [[$inst getBBox] xMax])}]
    }
}
set spine_x [expr {($west_x + $tile_x) / 2}]
set spine_y [expr {([$core yMin] + $column_top) / 2}]
puts [format "cts: spine centre at %.1f %.1f um" [expr {double($spine_x) / $dbu}] [expr {double($spine_y) / $dbu}]]

# Lay the trunk from the clock pad to the spine's centre
# The trunk runs north through the west gutter to the logic band, east through the band and along the spine.
# Its buffers stand every trunk_spacing um, and the last one drives the tree.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set seg_box [[instance_of RM_IHPSG13_1P_1024x64_c2_bm_bist] getBBox]
set band_y [expr {[$seg_box yMax] + round(($sram_halo + 20.0) * $dbu)}]
set gutter_x [expr {[$core xMin] + round(10.0 * $dbu)}]
set corners [list [list $pad_x [$core yMin]] [list $gutter_x [$core yMin]] [list $gutter_x $band_y] \
    [list $spine_x $band_y] [list $spine_x $spine_y]]
set step [expr {round($trunk_spacing * $dbu)}]
set points {}
set carry 0
for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x1 y1
    lassign [lindex $corners $i] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    for {set at [expr {$step - $carry}]} {$at <= $length} {incr at $step} {
        lappend points [list [expr {$x1 + ($x2 - $x1) * $at / max($length, 1)}] [expr {$y1 + ($y2 - $y1) * $at / max($length, 1)}]]
    }
    set carry [expr {$length - ($at - $step)}]
}
lappend points [list $spine_x $spine_y]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set loads {}
foreach iterm [$pad_net getITerms] {
    if {$iterm ne $pad_pin} { lappend loads $iterm }
}
set net $pad_net
set index 0
foreach point $points {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_[incr index]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
set trunk_net [$net getName]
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
detailed_placement -max_displacement $tree_displacement

# Buffer the long clock wires that the move leaves
# A repeater moves onto its load, so a branch whose loads lie far apart spans
# up to 2 mm unbuffered, which global routing timed at several ns.
estimate_parasitics -placement
repair_clock_wires

# Tap the input domain's test clock off the trunk
# In shift, test_mode selects clk for the ev_clk domain through a clock mux.
# Hung on a leaf of the register tree, the mux clocked that domain 4.4 ns
# after the pin, against 1.4 ns for ev_clk in the functional mode, and the
# event inputs' 1 ns of tester hold then needed 3 ns of delay cells that the
# functional setup could not spare. From the trunk buffer nearest to it, the
# mux sees clk as early as it sees ev_clk.
# It is moved once the tree is built, since a trunk net with a load that is
# not a buffer gets a tree of its own, which delays the rest of the trunk.
set test_mux ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" && [string match *u_input_clock* [$inst getName]]} {
        set test_mux [$inst findITerm A1]
    }
}
if {$test_mux eq ""} { error "cts: no clock mux of the input domain" }
lassign [$test_mux getAvgXY] found mux_x mux_y
set tap_net $pad_net
set tap_distance [expr {abs($pad_x - $mux_x) + abs($pad_y - $mux_y)}]
for {set i 1} {$i < $index} {incr i} {
    lassign [[[$block findInst clock_trunk_$i] findITerm X] getAvgXY] found x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$distance < $tap_distance} {
        set tap_net [$block findNet clock_trunk_${i}_net]
        set tap_distance $distance
    }
}
$test_mux disconnect
$test_mux connect $tap_net
puts [format "cts: %s/%s tapped off %s, %.0f um away" [[$test_mux getInst] getName] [[$test_mux getMTerm] getName] \
    [$tap_net getName] [expr {double($tap_distance) / $dbu}]]

# Balance the register tree by arrival, in two rounds
source flow/gsc/clock_balance.tcl
foreach {mode sdc} $timing_modes {
    in_mode $mode { set_propagated_clock [all_clocks] }
}
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    clock_balance::run [$block findNet $trunk_net]
}

# Hang each SRAM on the register tree
# The nearest tree buffer with room below the fanout limit feeds a copy of the buffers beneath it down to
# a leaf, placed at the SRAM's clock pin, so that the SRAM is clocked with the flops around it.
set nodes {}
foreach inst [$block getInsts] {
    if {![string match "clkbuf_*_${trunk_net}_regs" [$inst getName]]} continue
    if {[llength [[[$inst findITerm X] getNet] getITerms]] - 1 < $cts_cluster_size} { lappend nodes $inst }
}
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach node $nodes {
        lassign [[$node findITerm X] getAvgXY] found node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no register tree buffer with room for [[$pin getInst] getName]" }
    set nodes [lsearch -all -inline -not -exact $nodes $best]

    # Follow the tree from the chosen buffer down to a leaf
    set below {}
    set inst $best
    while {1} {
        set next ""
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[string match clkbuf_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                set next [$iterm getInst]
                break
            }
        }
        if {$next eq ""} break
        lappend below [$next getMaster]
        set inst $next
    }

    # Copy that chain of buffers beside the SRAM
    set sram [[$pin getInst] getName]
    set name clock_sram_[regsub -all {\W+} $sram _]
    set box [[$pin getInst] getBBox]
    set offset [expr {round($sram_halo / 2 * $dbu)}]
    set place_y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
    set net [[$best findITerm X] getNet]
    set stage 0
    foreach master $below {
        set buffer [odb::dbInst_create $block $master ${name}_[incr stage]]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_${stage}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $place_y
        $buffer setPlacementStatus PLACED
    }
    $pin connect $net
    puts [format "cts: %s hung on %s, %.0f um away, through %d buffers" $sram [$best getName] \
        [expr {double($best_distance) / $dbu}] [llength $below]]
}

# Give each tile a branch of its own from the trunk
# One strong buffer at the trunk's end drives a buffer beside each tile's clock pin. The tiles' pins then see
# the trunk's arrival plus two buffers and the spine wire, earlier than the chip's flops by about the tiles'
# own insertion delay.
set tile_root [odb::dbInst_create $block $trunk_master clock_tiles]
[$tile_root findITerm A] connect [$block findNet $trunk_net]
set tile_net [odb::dbNet_create $block clock_tiles_net]
$tile_net setSigType CLOCK
[$tile_root findITerm X] connect $tile_net
$tile_root setLocation $spine_x $spine_y
$tile_root setPlacementStatus PLACED
set tile_master [[ord::get_db] findMaster $tile_buffer]
foreach pin $tile_clocks {
    set tile [[$pin getInst] getName]
    set name clock_tile_[regsub -all {\W+} $tile _]
    set buffer [odb::dbInst_create $block $tile_master $name]
    [$buffer findITerm A] connect $tile_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr {$x - round(10.0 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
}
puts "cts: [llength $tile_clocks] tiles clocked from clock_tiles at the trunk's end"

# Legalize the tree
detailed_placement -max_displacement $max_displacement
check_placement -verbose
write_db $build_dir/6_cts_tree.odb

# Time with the tree
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    in_mode $mode { set_propagated_clock [all_clocks] }
}
estimate_parasitics -placement
repair_clock_wires
estimate_parasitics -placement
clock_balance::run [$block findNet $trunk_net]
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
global_connect

# Report the tree and the timing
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
