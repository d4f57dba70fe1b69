# Edge-crossing tile, scan shift

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# A spine register or repeater drives every input, and every output drives a
# short spine wire into one repeater. The timing views are written without
# the drivers, because write_timing_model would count them into every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.03 [all_outputs]

# Capacitance limit, the kit's default for a cell. The bank's read data pins
# keep their own Liberty limit of 0.064 pF.
set_max_capacitance 0.3 [current_design]

# Port budgets
# The spine wires are those of the functional mode, so the budgets keep
# their absolute values. Scan enable is timed like any other input, which
# times the capture cycle at the shift period too.
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set read_back [get_ports {cfg_rdata[*] cfg_rvalid cfg_busy}]
set_output_delay {*}$outside -max [expr {$period - 2.5}] [all_outputs]
set_output_delay {*}$outside -max [expr {$period - 4.0}] $read_back
set_output_delay {*}$outside -min 0.0 [all_outputs]
