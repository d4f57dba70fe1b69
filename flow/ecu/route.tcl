# Tile routing

source flow/ecu/session.tcl
source flow/hold_record.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup
hold_record route {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)}
detailed_placement

# Put a diode beside every input pin
# The chip's router can hang long wires on these pins. The abstract gives each
# pin its gates and this diode, and without the diode nine of run 15's chip
# nets broke the Metal4 cumulative ratio of 200 (up to 1,168 on a scan_in).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    set name antenna_[regsub -all {\W} [$bterm getName] _]
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "route: $diodes diodes beside the input pins"
global_connect
detailed_placement
check_placement -verbose

# Route globally
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
puts "route: after global routing"
report_worst_slack -max
report_worst_slack -min

# Repair again on the global routes
# Setup is repaired with a margin, because the extracted routes time the
# output paths slower than the global routes do.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_record route {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
global_connect

# Repair antennas on the global routes
repair_antennas $::env(DIODE_CELL) -iterations 3
check_placement -verbose
global_connect

# Route in detail
set route_args [list \
    -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the detailed routes break
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    repair_antennas $::env(DIODE_CELL)
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.rpt

# Write the database before extraction, which drops the router's patches
set markers [drt::detailed_route_num_drvs]
write_db $build/6_route.odb

# Time on extracted parasitics, scaled to each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_route.spef
source flow/parasitics.tcl
foreach scene [sta::scenes] {
    read_spef -corner $scene [corner_spef $build/6_route.spef $scene]
}

# Report timing, markers and wire
stage_report route
set summary [open $build/reports/route.rpt a]
puts $summary "  timing above on extracted parasitics"
puts $summary "  router markers after detailed routing: $markers"
close $summary
tee -file $build/reports/route.rpt -append -quiet {report_wire_length -net * -detailed_route -summary}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $build/reports/route_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
    >> $build/reports/route_paths.rpt
puts "route: $markers router markers after detailed routing"
