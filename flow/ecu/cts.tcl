# Tile clock tree

source flow/ecu/session.tcl
source flow/hold_record.tcl
read_db $build/4_place.odb
read_constraints
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
estimate_parasitics -placement

# Build the tile's own tree, with leaves no larger than the fanout limit
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) 0] \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)

# Split tree buffers that drive more than the fanout limit
# The tree builder leaves no buffer at close branch points, so a root can
# drive all its leaf buffers. A copy of the buffer beside each group of
# eight keeps the tree's depth.
set block [ord::get_db_block]
set copies 0
foreach buffer [$block getInsts] {
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set input [$buffer findITerm A]
    set output [$buffer findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
        set name [$buffer getName]_copy[incr copies]
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm X] connect $copy_net
        set x 0
        set y 0
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $copy_net
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    puts "cts: split [$buffer getName] over $groups buffers for [llength $loads] loads"
}
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement

# Read the constraints again so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
puts "cts: after the tree"
foreach scene [sta::scenes] {
    report_clock_latency -scenes $scene
}

# Repair setup, then hold at both corners
repair_timing -setup
hold_record cts {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells added in this stage
global_connect

# Report the tree one corner at a time, since a combined report mixes them
file delete $build/reports/cts_clock.rpt
foreach scene [sta::scenes] {
    tee -file $build/reports/cts_clock.rpt -append -quiet [list report_clock_latency -scenes $scene]
    tee -file $build/reports/cts_clock.rpt -append -quiet [list report_clock_skew -scenes $scene]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
    >> $build/reports/cts_paths.rpt
stage_report cts
write_db $build/5_cts.odb
