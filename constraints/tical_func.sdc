# Functional mode constraints

# Define the clocks
source constraints/tical_period.sdc
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls at their functional values
# The flow sets SCAN_ENABLE_FREE so that the shift paths between scan
# flip-flops are also timed and get hold repair. scan_en then arrives at
# mid-cycle, as the tester switches it away from the clock edges.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    set_input_delay -clock clk $clk_half_period [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/tical_common.sdc

# Bound the reset inputs
# Both resets are asserted asynchronously and released through the reset
# synchronizers, so their arrival is only bounded and no hold is checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Sample bus
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$main_clock -max 3.2 $sample_inputs
set_input_delay {*}$main_clock -min 0.0 $sample_inputs

# Coefficient port
set_input_delay {*}$main_clock -max 2.9 [get_ports coef_ready]
set_input_delay {*}$main_clock -min 0.0 [get_ports coef_ready]
set coefficient_outputs [get_ports {coef_valid coef_data[*]}]
set_output_delay {*}$main_clock -max 2.9 $coefficient_outputs
set_output_delay {*}$main_clock -min 0.0 $coefficient_outputs

# Register ring
# An access must close within 8 ring_clk cycles, so three clk periods and the
# request and acknowledge crossings must fit into two ring_clk periods
# (specification, section Register-ring crossing). Each of the two crossings
# is bounded at 1.25 ns, so the timing holds up to a clk period of 12.5 ns
# with ring_clk at 50 MHz, and the crossings keep about 0.5 ns of slack for a
# metal-only change, as the clocked paths keep 0.2 ns. The bound ends at the
# data pin alone, since scan_en reaches the same flip-flop from a clk budget.
# A pattern that finds no synchronizer stops the run, because the bound would
# otherwise fall on every crossing.
set ring_period [get_property [get_clocks ring_clk] period]
set longest_clk_period 12.5
set handshake_bound [format %.3f [expr {(2 * $ring_period - 3 * $longest_clk_period) / 2}]]
set request_stage [get_pins {u_regs.u_request_sync.stage$*/D}]
set acknowledge_stage [get_pins {u_ring_node.u_acknowledge_sync.stage$*/D}]
if {[llength $request_stage] != 1 || [llength $acknowledge_stage] != 1} {
    error "handshake synchronizers not found: [llength $request_stage] request and [llength $acknowledge_stage] acknowledge stages"
}
set_max_delay $handshake_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_stage
set_max_delay $handshake_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 10.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 10.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan ports
# Chain 7 holds the ring_clk registers and chains 0 to 6 the clk registers.
# The tester changes scan_in at mid-cycle, away from the clock edges.
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main_clock -max $clk_half_period $main_scan_inputs
set_input_delay {*}$main_clock -min 0.0 $main_scan_inputs
set_input_delay {*}$ring_clock -max $clk_half_period [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$main_clock 0.0 $main_scan_outputs
set_output_delay {*}$ring_clock 0.0 [get_ports {scan_out[7]}]

# The tester reads scan_out only in shift mode, where it is timed against the
# 25 MHz clocks. In this mode the last register of each chain still drives it,
# but nothing outside the block samples it.
set_false_path -to [get_ports {scan_out[*]}]
