# Power of a layout with its extracted parasitics

set netlist $::env(FILL_NETLIST)
set spef $::env(FILL_SPEF)
set activity $::env(FILL_ACTIVITY)
set sdc $::env(FILL_SDC)
set out_dir $::env(FILL_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

proc require {path} {
    if {![file isfile $path]} {
        puts "fill_power: missing input $path"
        exit 2
    }
    return $path
}

proc fail {message} {
    puts "fill_power: FAIL $message"
    exit 1
}

# Make SRAM views whose read data arcs are combinational
# The power engine's activity search stops at the SRAMs' clocked read arcs,
# so the nets that the read data drive would keep no activity, not even an
# annotated one. Only these copies for power are changed, and timing reads
# the kit's views.
file mkdir $out_dir/liberty
foreach macro $sram_macros {
    set channel [open [require $sram_dir/lib/${macro}_typ_1p20V_25C.lib] r]
    set text [read $channel]
    close $channel
    if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] != 1} {
        fail "expected one rising_edge arc in ${macro}_typ_1p20V_25C.lib"
    }
    set channel [open $out_dir/liberty/${macro}_typ_1p20V_25C.lib w]
    puts -nonewline $channel $text
    close $channel
}

# Read the typical corner
read_liberty [require $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $sram_macros {
    read_liberty $out_dir/liberty/${macro}_typ_1p20V_25C.lib
}
read_lef [require $platform/lef/sg13g2_tech.lef]
read_lef [require $platform/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
    read_lef [require $sram_dir/lef/$macro.lef]
}
read_verilog [require $netlist]
link_design tical
read_spef [require $spef]
puts "fill_power: $netlist with $spef"

# Set the ports as the sign-off does
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Annotate the workload's activity
# The annotation keeps its table in the namespace ::so.
namespace eval ::so {}
source [require $activity]
set pins 0
set missing {}
foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend missing [get_full_name $pin]
        }
    }
}
if {[llength $missing]} {
    puts "fill_power: no activity on [lrange $missing 0 9][expr {[llength $missing] > 10 ? " and others" : ""}]"
    fail "[llength $missing] of $pins connected pins have no annotated activity"
}
puts "fill_power: all $pins connected pins annotated"

# Find the power of every instance
# The constraints are read only afterwards, because their clocks would
# change the slews at the register clock pins.
set instances [get_cells *]
with_output_to_variable text [list report_power -instances $instances -digits 9]
set power {}
foreach line [split $text \n] {
    if {[regexp {^\s*([-+.e0-9]+)\s+([-+.e0-9]+)\s+([-+.e0-9]+)\s+([-+.e0-9]+)\s+(\S+)$} $line -> internal switching leakage sum name]} {
        dict set power [string map {\\ {}} $name] $sum
    }
}
if {[dict size $power] != [llength $instances]} {
    fail "read the power of [dict size $power] of [llength $instances] instances"
}
with_output_to_variable text [list report_power -digits 9]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] || ![string is double -strict $total]} {
    fail "cannot read the design's total power"
}
set summed [tcl::mathop::+ 0.0 {*}[dict values $power]]
if {abs($summed - $total) > 1e-4 * $total} {
    fail "the instances add up to $summed W, and the design to $total W"
}

# Find the SRAMs and the clock network
# The clock network is every instance that drives a clock, which needs the
# clocks of the functional constraints. The SRAMs' changed read arcs would
# carry the clock on into the read data, so they are disabled first.
set srams [lmap cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }]
if {[llength $srams] == 0} {
    fail "no SRAM in the netlist"
}
set_disable_timing -from A_CLK [get_cells $srams]
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set here [pwd]
cd $::env(PROJECT_ROOT)
source [require $sdc]
cd $here
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [get_full_name [$pin instance]] 1
    }
}
if {[dict size $clock_cells] == 0} {
    fail "no instance drives a clock"
}

# Add up the classes
proc milliwatts {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [dict get $::power [string map {\\ {}} $name]]}]
    }
    expr {$sum * 1e3}
}
set total_mw [expr {$summed * 1e3}]
set sram_mw [milliwatts $srams]
set clock_mw [milliwatts [dict keys $clock_cells]]

# Write each clock network cell's power
if {[info exists ::env(FILL_CLOCK_REPORT)]} {
    set channel [open $::env(FILL_CLOCK_REPORT) w]
    foreach name [lsort [dict keys $clock_cells]] {
        puts $channel [format "%s %s %.6f" [string map {\\ {}} $name] [get_property [get_cells $name] ref_name] \
                           [expr {[dict get $power [string map {\\ {}} $name]] * 1e3}]]
    }
    close $channel
}

# Split the rest into registers, repair buffers and other logic
# Registers are the flip-flops and latches that drive no clock. Repair
# buffers carry the names that the repairs give them.
set registers {}
set repairs {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name] || $name in $srams} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(s?dfrbp|dllrq|dlhq|dllq|dfrbpq|sdfbbp|dlhr)} $master]} {
        lappend registers $name
    } elseif {[regexp {^(rebuffer|split|input|output|hold|wire|max_cap|max_length|place|buffer|clone|fanout|load_slew|gate)\d+$} $name]} {
        lappend repairs $name
    }
}
set register_mw [milliwatts $registers]
set repair_mw [milliwatts $repairs]
set figures [open $out_dir/power.txt w]
foreach {name value} [list power_mw $total_mw sram_power_mw $sram_mw clock_power_mw $clock_mw \
                           register_power_mw $register_mw repair_power_mw $repair_mw \
                           combinational_power_mw [expr {$total_mw - $sram_mw - $clock_mw - $register_mw - $repair_mw}] \
                           logic_power_mw [expr {$total_mw - $sram_mw}]] {
    puts $figures [format "%s %.6f" $name $value]
    puts [format "fill_power: %-15s %10.4f mW" $name $value]
}
puts $figures "srams [llength $srams]"
puts $figures "clock_instances [dict size $clock_cells]"
puts $figures "registers [llength $registers]"
puts $figures "repair_buffers [llength $repairs]"
close $figures
puts "fill_power: wrote $out_dir/power.txt"
