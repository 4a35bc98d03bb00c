# Scan shift mode constraints

# Define the clocks
# The tester drives both clock pins at 25 MHz during shift. The crossing
# bounds keep the functional clk period.
source constraints/tical_period.sdc
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls in shift
# The tester keeps both resets released while it shifts. With scan_mode set
# they reach the registers without the synchronizers, so holding them
# removes the reset arcs that shift never exercises.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source constraints/tical_common.sdc

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Give every port a quarter of the shift period
set tester_delay 10.0
set main_inputs [get_ports {smp_valid smp_data[*] coef_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_outputs [get_ports {coef_valid coef_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$main_clock -max $tester_delay $main_inputs
set_input_delay {*}$main_clock -min 0.0 $main_inputs
set_output_delay {*}$main_clock -max $tester_delay $main_outputs
set_output_delay {*}$main_clock -min 0.0 $main_outputs
set_input_delay {*}$ring_clock -max $tester_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $tester_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs
