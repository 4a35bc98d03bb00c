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

# Buffer the inputs that repair left bare
# Setup repair may take out an input's buffer and wire the port straight to
# the logic. Each input gets its buffer back, and its port net is kept, so
# that the repairs at global routing leave that buffer in place.
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set logic_loads [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"] \
                         -filter "ref_name !~ sg13g2_buf_* && ref_name !~ sg13g2_dlygate*"]
    if {[llength $logic_loads] > 0} {
        set label input_[regsub -all {\W} [get_full_name $port] _]
        puts "Buffering $label"
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name $label -net_name $label
    }
    set_dont_touch $net
}
detailed_placement
