# Chip floorplan and pad ring

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
set started [clock seconds]
set_thread_count 4
file mkdir $build_dir

# Read views and the netlist
foreach lef $lefs { read_lef $lef }
foreach lib [corner_libs slow_1p08V_125C] { read_liberty $lib }
read_verilog $netlist
link_design gsc
set block [ord::get_db_block]

# Replace the flops by scan flops before the grid is built
source flow/scan.tcl
scan_swap core_scan_en

# Make the die and the rows on the site and row grid, so that nothing is snapped
# Round the core inwards on every side: the core ring needs the full margin to the pads, and pdngen drops it without
# an error where a side is short.
set core_x [expr {ceil($core_offset / $site_width - 1e-6) * $site_width}]
set core_y [expr {ceil($core_offset / $row_height - 1e-6) * $row_height}]
set core_width [expr {floor(($die_side - $core_offset - $core_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_side - $core_offset - $core_y) / $row_height + 1e-6) * $row_height}]
initialize_floorplan \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site $site

# Align the tracks with the rows, since the platform's tracks miss the cells' pin grid
set dbu [$block getDbUnitsPerMicron]
set x_offset [expr {fmod($core_x, 0.48)}]
set y_offset [expr {fmod($core_y, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the pad of each pin
proc pad_of_pin {number name} {
    global block supply_pads
    if {[dict exists $supply_pads $name]} {
        set master [dict get $supply_pads $name]
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [regexp "_${number}\$" [$inst getName]]} {
                lappend found [$inst getName]
            }
        }
    } else {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} { error "floorplan: pin $number ($name) is no port of the chip" }
        set found {}
        foreach iterm [[$port getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                lappend found [[$iterm getInst] getName]
            }
        }
    }
    if {[llength $found] != 1} { error "floorplan: pin $number ($name) has [llength $found] pads: $found" }
    return [lindex $found 0]
}

set pads {}
set number 0
foreach name $pinout {
    incr number
    lappend pads [pad_of_pin $number $name]
}
if {[llength $pads] != 80} { error "floorplan: the pinout lists [llength $pads] pins, not 80" }
set pad_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { incr pad_count }
}
if {$pad_count != 80} { error "floorplan: the netlist holds $pad_count pads, not 80" }

# Order each side as the pad placer runs (west and east upwards, north and south rightwards)
set west_pads [lreverse [lrange $pads 0 19]]
set south_pads [lrange $pads 20 39]
set east_pads [lrange $pads 40 59]
set north_pads [lreverse [lrange $pads 60 79]]

# Connect the pads' supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place the pads, corners and fillers
place_pads -row IO_WEST $west_pads
place_pads -row IO_SOUTH $south_pads
place_pads -row IO_EAST $east_pads
place_pads -row IO_NORTH $north_pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Place the bond pads outside the pad cells
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pads
remove_io_rows
global_connect

# Report the pads that abut with no filler between them
set report [open $build_dir/floorplan.rpt w]
set abutting 0
foreach side [list $west_pads $south_pads $east_pads $north_pads] {
    for {set i 1} {$i < [llength $side]} {incr i} {
        set first [[$block findInst [lindex $side [expr {$i - 1}]]] getBBox]
        set second [[$block findInst [lindex $side $i]] getBBox]
        set gap [expr {max([$second xMin] - [$first xMax], [$second yMin] - [$first yMax], \
            [$first xMin] - [$second xMax], [$first yMin] - [$second yMax])}]
        if {$gap <= 0} {
            puts $report "abutting pads: [lindex $side [expr {$i - 1}]] [lindex $side $i]"
            incr abutting
        }
    }
}

# Report the core size that the synthesized area asks for
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isPad] || [$master isCover]} continue
    if {[$master getName] eq "ecu"} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tiles [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] ecu]]
set core_box [$block getCoreArea]
puts $report [format "die %.2f um, core %.2f x %.2f um" $die_side \
    [expr {double([$core_box dx]) / $dbu}] [expr {double([$core_box dy]) / $dbu}]]
puts $report [format "chip cells %.0f um2, SRAMs %.0f um2, %d tiles by outline %.0f um2" $cell_area $macro_area $tiles $block_area]
set tile_area ""
if {[file exists $ecu_synth_report]} {
    set text [exec cat $ecu_synth_report]
    if {[regexp {all standard cells\s+\d+\s+([\d.]+)} $text -> tile_cells] && \
        [regexp {macros and pads\s+\d+\s+([\d.]+)} $text -> tile_macros]} {
        set tile_area [expr {$tile_cells + $tile_macros}]
    }
}
if {$tile_area eq ""} {
    puts $report "core side at 53% counting the tiles' cells and banks: not known, no tile synthesis report in $ecu_synth_report"
} else {
    set flat_side [expr {sqrt(($cell_area + $macro_area + $tiles * $tile_area) / $target_utilization)}]
    puts $report [format "core side at %.0f%% counting each tile by its cells and bank (%.0f um2): %.1f um" \
        [expr {100 * $target_utilization}] $tile_area $flat_side]
}
puts $report [format "core side at %.0f%% with the tiles by outline: %.1f um" [expr {100 * $target_utilization}] \
    [expr {sqrt(($cell_area + $macro_area + $block_area) / $target_utilization)}]]
puts $report "abutting pad pairs: $abutting"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
puts [exec cat $build_dir/floorplan.rpt]
if {$abutting > 0} { error "floorplan: $abutting pad pairs abut with no filler between them" }

write_db $build_dir/2_floorplan.odb
