# Chip routing

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
set started [clock seconds]
set_thread_count [setting_from_env THREADS 4]
source flow/repair.tcl
source flow/hold_record.tcl
read_db $build_dir/6_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read both corners and both modes' constraints with the tree
source flow/gsc/timing.tcl
read_timing 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Put a diode beside every gate that a tile drives
# A chip wire from a tile output joins the driver's diffusion only at the tile's Metal3 pin, so the wire below
# it charges the gates that it reaches while the checker counts the driver's diffusion for the whole net. The
# tile protects its own inputs with a diode beside each pin.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "ecu"} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load getInst] eq $tile || ![$load isInputSignal]} continue
            set diode [odb::dbInst_create $block $diode_master antenna_tile_load_[incr diodes]]
            [$diode findITerm A] connect $net
            $diode setLocation {*}[[$load getInst] getLocation]
            $diode setPlacementStatus PLACED
        }
    }
}
puts "route: $diodes diodes beside the gates that the tiles drive"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Estimate again after the diodes and legalization
# The resizer stops on parasitics left stale by database edits (EST-0104).
estimate_parasitics -placement

# Narrow the SRAM halos to the pin buffers' keep-out
# The halos kept the placer's logic off the macro pins. With the placement
# done, a buffer beside each pin needs the space: placed in the halo, which
# is a placement blockage, the legalizer moved such buffers up to 440 um away
# (run 12, A_DIN[42] at 1.202 ns), and just outside it the rows between
# u_cmat and u_ring are full of read flops.
set narrowed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set macro [$inst getBBox]
        set halo [expr {round($sram_halo * $dbu)}]
        if {[$box xMax] != min([$macro xMax] + $halo, [$core xMax]) || [$box yMax] != min([$macro yMax] + $halo, [$core yMax]) ||
            [$box xMin] != max([$macro xMin] - $halo, [$core xMin]) || [$box yMin] != max([$macro yMin] - $halo, [$core yMin])} continue
        odb::dbBlockage_destroy $blockage
        set keep [expr {round($sram_pin_keepout * $dbu)}]
        odb::dbBlockage_create $block [expr {max([$macro xMin] - $keep, [$core xMin])}] [expr {max([$macro yMin] - $keep, [$core yMin])}] \
            [expr {min([$macro xMax] + $keep, [$core xMax])}] [expr {min([$macro yMax] + $keep, [$core yMax])}]
        incr narrowed
        break
    }
}
puts "route: $narrowed SRAM halos narrowed to $sram_pin_keepout um"

# Buffer the chip SRAMs' long pin nets beside the pins
# Routed, the far loads of 12 u_cmat read pins came to 79 fF against the
# pins' 64 fF, and two SRAM inputs driven from afar to 0.635 ns of slew
# against 0.595 ns (run 10). A buffer beside each such pin isolates its wire.
# Tied inputs (mask and BIST pins) are left alone: run 15 had 86 buffers
# on tie cells' nets, which carry no edge.
set pin_buffers 0
set tied_pins 0
foreach master $sram_masters {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        set offset [expr {round(($sram_pin_keepout + 2.0) * $dbu)}]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [string match *CLK [get_full_name $pin]]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {[tied_net [$iterm getNet]]} {
                incr tied_pins
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set place_y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
            set others [get_pins -quiet -of_objects $net -filter "direction == [expr {[get_property $pin direction] eq "output" ? "input" : "output"}]"]
            set far 0
            foreach other $others {
                lassign [[sta::sta_to_db_pin $other] getAvgXY] found other_x other_y
                if {abs($other_x - $x) + abs($other_y - $y) > $sram_pin_reach * $dbu} { set far 1 }
            }
            if {!$far} continue
            set loads [expr {[get_property $pin direction] eq "output" ? $others : [list $pin]}]
            incr pin_buffers
            insert_buffer -buffer_cell $sram_pin_buffer -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($place_y) / $dbu}]] \
                -buffer_name sram_pin_$pin_buffers -net_name sram_pin_${pin_buffers}_net
        }
    }
}
puts "route: $pin_buffers SRAM pins buffered at the macro edge, $tied_pins tied pins left unbuffered"
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Route globally
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A few overflowing gcells are left to the detailed router, which clears them
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose -allow_congestion

# Repair on the global routes, with the forwarded outputs left out as at the tree
leave_out_forwarded_outputs
estimate_parasitics -global_routing
puts "route: after global routing\n[scene_slacks]"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin
remove_rebuffer_chains 3
repair_timing -setup -setup_margin $route_setup_margin -skip_buffering
hold_record route {repair_timing -hold -hold_margin $hold_margin}
take_in_forwarded_outputs
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
global_connect
write_db $build_dir/7_global_route.odb

# Repair antennas on the global routes
repair_antennas $diode_cell -iterations 3
check_placement -verbose
global_connect

# Route in detail
set route_args [list -output_drc $build_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the detailed routes break
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_cell
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/route_antennas.rpt

# Write the database before extraction, which drops the router's patches
set markers [drt::detailed_route_num_drvs]
write_db $build_dir/7_route.odb

# Time on extracted parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
read_routed_parasitics $build_dir/7_route.spef

# Report timing, markers and wire
# The forwarded outputs are left out here too; sign-off times them one corner at a time.
leave_out_forwarded_outputs
set report [open $build_dir/route.rpt w]
puts $report [scene_slacks]
puts $report "forwarded outputs left out (timed one corner at a time)"
puts $report "router markers after detailed routing: $markers"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
report_scenes $build_dir/route_timing.rpt
puts [exec cat $build_dir/route.rpt]
