# Tile with recorded hold repairs

source flow/ecu/session.tcl
source flow/hold_record.tcl
read_db $::env(CASE_SOURCE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
estimate_parasitics -placement

# Repair hold twice in one stage, to margins wide enough that the tree's hold repair did not meet them
# The second call must extend the record that the first one started.
foreach margin $::env(CASE_HOLD_MARGINS) {
    hold_record $::env(CASE_STAGE) [list repair_timing -hold -hold_margin $margin]
}

# Take some cells of a record out again, as setup repair can in a later stage
set removed {}
set file [open $build/hold_cells/$::env(CASE_REMOVE_STAGE).txt]
gets $file
while {[llength $removed] < $::env(CASE_REMOVE) && [gets $file line] >= 0} {
    lappend removed [lindex $line 0]
}
close $file
if {[llength $removed]} {
    remove_buffers {*}$removed
}
puts "case: [llength $removed] recorded cells removed again"
write_db $::env(CASE_DB)
puts "case: written $::env(CASE_DB)"
