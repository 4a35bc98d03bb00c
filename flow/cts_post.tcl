# Constraints after the clock tree

# Read the constraints again with the tree in place
# Port budgets now count from the registers' mean clock arrival, and the
# SRAM clock pins lose the latency that stood in for the tree.
set ::clock_tree_built 1
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
unset_clock_latency [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
read_sdc $::env(FLOW_SDC_FILE)

# Repair timing against the propagated clocks
estimate_parasitics -placement
repair_timing_helper
detailed_placement
