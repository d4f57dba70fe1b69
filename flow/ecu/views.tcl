# Tile views

source flow/ecu/session.tcl
read_db $build/6_final.odb
file mkdir $build/views

# Time the routed tile, from constraints without drivers
set ::clock_tree_built 1
set ::env(SDC_WITHOUT_DRIVERS) 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/6_route.spef

# Write the abstract, or the timing model of this session's one corner
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ecu.lef
    puts "views: wrote $build/views/ecu.lef"
} else {
    set corner $::env(CORNER)
    write_timing_model -library_name ecu_$corner -cell_name $::env(TOP) $build/views/ecu_$corner.lib
    puts "views: wrote $build/views/ecu_$corner.lib from [llength $::env(CORNER_LIBS)] Liberty files of $corner"
}
