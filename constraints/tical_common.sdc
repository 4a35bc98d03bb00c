# Constraints shared by all modes

# Model the neighbours at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Schedule the SRAM clocks early
# Each SRAM clock pin is clocked 0.7 ns ahead of the registers, which covers the
# SRAM input hold time and adds the same margin to the read path. Until the tree
# is built this is modelled as a latency on the pins. The tree then builds the
# early arrival itself, and the propagated clock replaces this latency.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -0.7 $sram_clock_pins
}

# Bound the crossings between clk and ring_clk
# Every path between the two clocks ends in a two-flop synchronizer or in a
# held request field that is read after its synchronized request. One clk
# period keeps the held fields settled before the earliest capture. Hold and
# removal are not checked because the two clocks have no phase relation.
# main_rst_n also reaches the clears of the ring node's copy of it, whose
# release the same two flip-flops synchronize, so its recovery is bounded
# like the other crossings.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
