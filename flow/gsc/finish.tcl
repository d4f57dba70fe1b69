# Chip finish

source [expr {[info exists ::env(GSC_SETTINGS)] ? $::env(GSC_SETTINGS) : "flow/gsc/settings.tcl"}]
set started [clock seconds]
set_thread_count [setting_from_env THREADS 4]
read_db $build_dir/8_eco.odb

# Fill the rows
# Plain fill only, because the kit's decap cells can break M1.b beside the routed wires.
filler_placement $fill_cells
check_placement -verbose

# Connect the fill cells' supplies
global_connect

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "finish: wrote $build_dir/final.odb in [expr {[clock seconds] - $started}] s"
