# SRAM clock branch from the clock root

# Give the SRAM clock pins a branch of their own
# Built as skew, the SRAMs' early latency made the tree carry every
# register about 0.7 ns behind SRAM branches that hung from the bottom of
# its trunk, so a deeper trunk delayed and padded every register (the
# 160 MHz trees of release 1.7). A buffer at the clock port drives the SRAM
# clock pins alone, and the tree builds their lead behind it.
if {$::env(SRAM_CLOCK_BRANCH)} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set port [$block findBTerm clk]
    set port_box [$port getBBox]
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BRANCH_CELL)]
    set root [odb::dbInst_create $block $master clkbuf_sram_root]
    $root setLocation [$port_box xMin] [expr {[$port_box yMin] - 20 * $dbu}]
    $root setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_sram_root]
    $branch setSigType CLOCK
    [$root findITerm A] connect [$port getNet]
    [$root findITerm X] connect $branch
    set count 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
        set iterm [[$block findInst [get_full_name $cell]] findITerm A_CLK]
        $iterm disconnect
        $iterm connect $branch
        incr count
    }
    global_connect
    detailed_placement
    puts "cts_pre: $count SRAM clock pins on a branch from the clock port"
}
