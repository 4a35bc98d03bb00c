# Abstract, netlists and shift constraints

# Load the final layout at the slow corner
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_DIR)
set block [ord::get_db_block]

# Write the abstract
# Every routing layer in use is closed over the die, so the LEF shows the
# pins and the obstructions that the top must route around.
puts "abstract: writing tical.lef"
write_abstract_lef -bloat_occupied_layers $out_dir/tical.lef

# Leave out the cells that have no signal pin
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
        incr signal_pins [expr {[$terminal getSigType] ni {POWER GROUND}}]
    }
    if {!$signal_pins} {
        lappend physical_only [$master getName]
    }
}
puts "abstract: leaving out [join $physical_only {, }]"

# Write the netlists
puts "abstract: writing tical.v and tical.pg.v"
write_verilog -remove_cells $physical_only $out_dir/tical.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out_dir/tical.pg.v

# Write the shift constraints as they apply to the routed layout
# The constraints measure their port budgets from the clock tree, so they are
# read with the tree marked as built and the slow parasitics in place.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
puts "abstract: writing tical_shift.sdc"
write_sdc -digits 4 $out_dir/tical_shift.sdc
