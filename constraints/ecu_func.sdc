# Edge-crossing tile, functional mode

source /opt/signoff/sdc.tcl

# Core clock
set period 10.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan enable low, since the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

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
# Every input comes from a register in the chip's spine, up to about 800 um
# away with repeaters, so it arrives by 4.0 ns after the mean clock at the
# tile's registers. The chip clocks the tile its own insertion delay early,
# so a spine register launches no earlier than the tile's mean, and inputs
# are held to 0.0 ns at the earliest.
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Every output leaves a register at the tile edge and must leave within
# 2.5 ns, which gives the chip 7.2 ns for the wire to the fold. The read-back
# bus and its flags pass one gate after the register, shared by all sixteen
# bits, and get 4.0 ns, which still leaves the chip's configuration registers
# 5.7 ns for the OR of six tiles and the spine. The receiving registers are
# clocked with the tile's mean, so the outputs must hold until the clock edge.
set read_back [get_ports {cfg_rdata[*] cfg_rvalid cfg_busy}]
set_output_delay {*}$outside -max [expr {$period - 2.5}] [all_outputs]
set_output_delay {*}$outside -max [expr {$period - 4.0}] $read_back
set_output_delay {*}$outside -min 0.0 [all_outputs]
