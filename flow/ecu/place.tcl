# Tile placement

source flow/ecu/session.tcl
read_db $build/3_pdn.odb
read_constraints
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Pad the cells for pin access
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)

# Place globally, timing-driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_io
estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# Stitch the tile's chain by location, from scan_in and back to scan_out
# Both pins are on the west edge, so the chain runs east through the lower
# half of the band and returns through the upper half.
source flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set elements {}
foreach half [scan_loop [scan_flop_items] [expr {20 * $dbu}]] {
    foreach inst $half {
        lappend elements [list $inst SCD Q]
    }
}
set elements [scan_keep_end $elements]
scan_stitch 0 [$block findNet scan_in] $elements [$block findBTerm scan_out]
scan_report $build/scan_chains.txt [dict create 0 [dict create in scan_in out scan_out length [llength $elements]]]
estimate_parasitics -placement

# Give every eight tie loads a tie cell of their own, next to them
# repair_tie_fanout gives each load its own tie, which costs 5% of the band
# here, since every flop without a reset ties its reset pin high.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ties 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y [expr {$y / $row_height}]]
        }
    }
    foreach bterm [$net getBTerms] {
        puts "place: [$net getName] also drives port [$bterm getName]"
    }
    set loads [lsort -integer -index 3 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set name tie_[incr ties]
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        set x 0
        set y 0
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $copy_net
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    if {[llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "place: $ties tie cells for the constant pins"
estimate_parasitics -placement

# Buffer every port
# buffer_ports skips inputs under case analysis, such as scan enable in the
# functional mode, so those get their buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set loads [[[ord::get_db_block] findNet $name] getITerms]
    if {$name eq "clk" || [llength $loads] == 0} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
    insert_buffer -net $name -buffer_cell sg13g2_buf_2 -buffer_name input_$name -net_name ${name}_buffered
    puts "place: buffered $name by hand"
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Legalise, repair setup on the legal placement and legalise again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells added in this stage
global_connect

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/reports/place_paths.rpt
stage_report place
write_db $build/4_place.odb
