# GSC scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]

# Forwarded clocks
# res_clk and chg_clk still leave the core inverted from clk in test, so they stay clocks on their ports and not data.
create_generated_clock -name res_clk -source [get_ports clk] -divide_by 1 -invert [get_ports res_clk]
create_generated_clock -name chg_clk -source [get_ports clk] -divide_by 1 -invert [get_ports chg_clk]

# Uncertainty and variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the part in test
# test_mode selects clk for the ev_clk domain, bypasses the reset synchronisers and puts the chains on ev_d[3:0] and
# res_d[3:0]. scan_en stays free, so shift and capture are both timed at 40 ns.
set_case_analysis 1 [get_ports test_mode]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs, against clk at its pin
# The tester drives every input between 5 ns and 10 ns after the clk edge at
# the pin. A 40 ns shift cycle leaves 30 ns for the pad and the path to the
# first flop, and the 5 ns before the change cover the input domain's clock,
# which comes from the balanced tree through the test clock mux. scan_en and
# rst_n are timed alike, since the scan muxes and the reset bypass see them.
set tester_inputs [get_ports {ev_d[*] ev_valid ev_frame scan_en rst_n}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs

# Tester outputs, against clk at its pin
# The tester strobes every output 10 ns before the next clk edge and needs 1 ns of hold after it. A chain end then
# has 30 ns for its insertion delay, clock to output, the test mux and the 10 pF pad, of which the pad takes about
# 5 to 6 ns at slow.
set tester_outputs [get_ports {res_d[*] res_valid chg_code[*] chg_dir[*] chg_strobe}]
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min -1.0 $tester_outputs

# Asynchronous inputs
# drop_sync and stream_rdy stay asynchronous in test and enter through two-flop synchronisers. Bound the pad and
# wire to one functional period, as in the functional mode.
set async_inputs [get_ports {drop_sync stream_rdy}]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
# A synchroniser takes an asynchronous edge at any time, so the inputs have no hold to meet.
set_false_path -hold -from $async_inputs

# Fault output
# fault is a sticky level that the host reads at its own pace, with no clock. Bound its path to one core period.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports fault]
# The host samples the level long after it settles, so the output has no hold to meet.
set_false_path -hold -to [get_ports fault]
