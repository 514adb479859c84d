# raiatea_npu constraints shared by every mode, after the mode's own settings (ps, fF)

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays and checks carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Pixel stream
set pix_inputs [get_ports {pix_data[*] pix_first pix_valid}]
set_input_delay {*}$core_edge -max 445 $pix_inputs
set_input_delay {*}$core_edge -min 0 $pix_inputs
set_output_delay {*}$core_edge -max 445 [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_ready]

# Weight load
set wld_inputs [get_ports {wld_data[*] wld_first wld_valid}]
set_input_delay {*}$core_edge -max 500 $wld_inputs
set_input_delay {*}$core_edge -min 0 $wld_inputs
set_output_delay {*}$core_edge -max 500 [get_ports wld_ready]
set_output_delay {*}$core_edge -min 0 [get_ports wld_ready]

# Result stream
set res_outputs [get_ports {res_data[*] res_first res_valid}]
set_output_delay {*}$core_edge -max 610 $res_outputs
set_output_delay {*}$core_edge -min 0 $res_outputs
set_input_delay {*}$core_edge -max 610 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Memory BIST and scan ports, 40% of their clock's period outside, as the ring
set test_budget [expr {0.4 * $core_period}]
set core_test_inputs [get_ports {mbist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $test_budget $core_test_inputs
set_input_delay {*}$core_edge -min 0 $core_test_inputs
set_output_delay {*}$core_edge -max $test_budget $core_test_outputs
set_output_delay {*}$core_edge -min 0 $core_test_outputs
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# Clock domain crossings
# core_clk and ring_clk are asynchronous, and every path between them ends in a
# two-flop synchronizer or a held-data handshake. We bound the path to one core
# period so that the synchronizer sees the word settle within a cycle.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Bound the ring to core crossings alike.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Raw resets
# The reset pins are asynchronous. A zero input delay on their own clock gives
# their paths a start for the bound below.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# The resets reach the synchronizers' clear pins, so we bound them to one core
# period.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
