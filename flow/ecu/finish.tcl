# Tile finish

source flow/ecu/session.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Read the routed tile's parasitics, scaled to each corner
source flow/parasitics.tcl
foreach scene [sta::scenes] {
    read_spef -corner $scene [corner_spef $build/6_route.spef $scene]
}

# Fill the rows
# Plain fill only, because the kit's decap cells can break M1.b beside the
# routed wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Connect the fill cells' supplies
global_connect

stage_report finish
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
