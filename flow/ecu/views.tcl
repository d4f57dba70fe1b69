# Tile views

source flow/ecu/session.tcl
read_db $build/6_final.odb
file mkdir $build/views

# Time the routed tile, from constraints without drivers
set ::clock_tree_built 1
set ::env(SDC_WITHOUT_DRIVERS) 1
read_constraints
set_propagated_clock [all_clocks]

# Write the abstract, or the timing model of this session's one corner
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ecu_abstract.lef

    # Add the pins' antenna areas, which write_abstract_lef leaves out
    # The odb Tcl commands cannot return a pin's gate or diffusion areas, so a
    # Python session of OpenROAD reads them from the same database.
    set command [list openroad -python -no_init -exit -threads $::env(THREADS) flow/ecu/antenna.py \
        $build/6_final.odb $build/views/ecu_abstract.lef $build/views/ecu.lef]
    if {[catch {exec {*}$command 2>@1} output]} {
        puts $output
        error "views: no antenna areas, $build/views/ecu.lef not written"
    }
    puts $output
    file delete $build/views/ecu_abstract.lef
    puts "views: wrote $build/views/ecu.lef"
} else {
    source flow/parasitics.tcl
    read_spef [corner_spef $build/6_route.spef $::env(VIEW_CORNER)]
    set corner $::env(CORNER)
    write_timing_model -library_name ecu_$corner -cell_name $::env(TOP) $build/views/ecu_$corner.lib
    puts "views: wrote $build/views/ecu_$corner.lib from [llength $::env(CORNER_LIBS)] Liberty files of $corner"
}
