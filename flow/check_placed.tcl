# Placed design check

set results $::env(RESULTS_DIR)
set failures 0

# Read the placed design at the slow corner
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check that every endpoint is constrained
puts "check_placed: constraints"
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
puts $setup_report
if {[string match "*Warning*" $setup_report]} {
    puts "check_placed: FAIL unconstrained endpoints, unclocked registers or loops"
    incr failures
}

# Check the SRAMs
# Each lies inside the core on the manufacturing grid and is fixed.
puts "check_placed: macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    if {!$inside || !$on_grid || [$inst getPlacementStatus] ne "LOCKED"} {
        puts "check_placed: FAIL [$inst getName] inside $inside, on grid $on_grid, [$inst getPlacementStatus]"
        incr failures
    }
}

# Check that no cell stands off its site or on another
puts "check_placed: placement"
if {[catch {check_placement -verbose} message]} {
    puts "check_placed: FAIL $message"
    incr failures
}

# Check that every supply pin is on its net and every net reaches the grid
puts "check_placed: supplies"
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    puts "check_placed: FAIL $open_pins supply pins on no net"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_placed: FAIL $net $message"
        incr failures
    }
}

# Report the cells and the placed timing at the slow corner
set cells 0
set cell_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "check_placed: %d cells, %.0f um2" $cells $cell_area]
report_worst_slack -max
report_worst_slack -min
report_tns
puts "check_placed: $failures failed"
exit [expr {$failures ? 1 : 0}]
