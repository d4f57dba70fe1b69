# Tile floorplan

source flow/ecu/session.tcl

# Read the kit and the netlist
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(TOP)
read_constraints

# Find the vertex bank
set banks [block_instances]
if {[llength $banks] != 1} {
    error "floorplan: expected one macro in the tile, found [llength $banks]"
}
set bank [lindex $banks 0]
set master [$bank getMaster]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "floorplan: bank [$bank getName] ([$master getName])"

# Face the bank's pins down into the logic band
set pin_low 0
set pin_high 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
        incr pin_low
    } elseif {[$box yMax] == [$master getHeight]} {
        incr pin_high
    } else {
        error "floorplan: pin [$mterm getName] is on neither the top nor the bottom edge of [$master getName]"
    }
}
if {$pin_low > 0 && $pin_high == 0} {
    set orientation R0
} elseif {$pin_high > 0 && $pin_low == 0} {
    set orientation MX
} else {
    error "floorplan: [$master getName] has pins on both edges"
}
puts "floorplan: $pin_low signal pins on the bank's bottom edge, placed $orientation"

# Size the tile: the bank's width on the site grid, the height from settings
set site_name CoreSite
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set width [expr {int(ceil(double([$master getWidth]) / $site_width)) * $site_width}]
set height [expr {round($::env(TILE_HEIGHT) * $dbu)}]
if {$height % $row_height != 0} {
    error "floorplan: TILE_HEIGHT $::env(TILE_HEIGHT) is not a whole number of rows"
}
set width_um [expr {double($width) / $dbu}]
set height_um [expr {double($height) / $dbu}]
puts [format "floorplan: tile %.2f x %.2f um" $width_um $height_um]

# Lay out rows over the tile, one row above its south edge
# The core snaps to whole rows, and a core on the edge would put half of the
# lowest rail, and the supply stripes that end on it, outside the tile.
set bottom [expr {double($row_height) / $dbu}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $width_um $height_um] -core_area [list 0 $bottom $width_um $height_um]

# Put the bank along the north edge
set bank_y [expr {$height - [$master getHeight]}]
place_macro -macro_name [$bank getName] -location [list 0 [expr {double($bank_y) / $dbu}]] \
    -orientation $orientation -exact
$bank setPlacementStatus FIRM

# Cut the rows under the bank and its halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set band_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $bank_y - $halo} {
        odb::dbRow_destroy $row
    } elseif {[$box yMax] > $band_top} {
        set band_top [$box yMax]
    }
}
set band_top_um [expr {double($band_top) / $dbu}]
puts [format "floorplan: logic band $bottom to %.2f um, %.2f um below the bank" \
    $band_top_um [expr {double($bank_y - $band_top) / $dbu}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Group the pins by interface
set groups {
    crossing {x_*}
    parameter {p_* evt_*}
    clock {clk rst_n scan_*}
    configuration {cfg_*}
}
set grouped {}
set total 0
foreach {group patterns} $groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    dict set grouped $group [lsort -dictionary $names]
    incr total [llength $names]
}
set ports [llength [get_ports *]]
if {$total != $ports} {
    error "floorplan: the pin groups hold $total of the tile's $ports ports"
}

# Share the west edge of the band among the groups, south to north
set margin 4.0
set gap 4.0
set span [expr {$band_top_um - $bottom - 2 * $margin - ([dict size $grouped] - 1) * $gap}]
set low [expr {$bottom + $margin}]
dict for {group names} $grouped {
    set high [expr {$low + $span * [llength $names] / $total}]
    puts [format "floorplan: %-13s %2d pins, west edge %.1f to %.1f um" $group [llength $names] $low $high]
    set_io_pin_constraint -pin_names $names -region left:$low-$high
    set low [expr {$high + $gap}]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks \
    -group_pins [dict get $grouped crossing] -group_pins [dict get $grouped parameter] \
    -group_pins [dict get $grouped clock] -group_pins [dict get $grouped configuration]

# Remove the buffers that ABC put in
remove_buffers

# Replace the flops by scan flops before the grid is built
source flow/scan.tcl
scan_swap scan_en

stage_report floorplan
write_db $build/2_floorplan.odb
