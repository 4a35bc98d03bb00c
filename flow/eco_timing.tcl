# Timing of a layout as the ECO stage sees it

# Load the layout as the ECO stage does
# The database may lie in any folder, with its constraints beside it under
# the same name. ECO_TIMING_SCAN_ENABLE_FREE=1 leaves scan_en free, as the
# stage did in release 1.7.
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(ECO_TIMING_DB)
set constraints [file rootname $database].sdc
foreach path [list $database $constraints] {
    if {![file isfile $path]} {
        puts "eco_timing: FAIL missing $path"
        exit 1
    }
}
set ::env(RESULTS_DIR) [file dirname [file normalize $database]]
load_design [file tail $database] [file tail $constraints]
set_propagated_clock [all_clocks]
if {![info exists ::env(ECO_TIMING_SCAN_ENABLE_FREE)] || !$::env(ECO_TIMING_SCAN_ENABLE_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}
set out_dir $::env(ECO_TIMING_OUT)
file mkdir $out_dir
puts "eco_timing: $database"

# Extract the wires
# ECO_TIMING_PARASITICS names another extraction script with the same proc,
# such as an earlier release's, to compare the methods. A script without
# eco_reference_pins keeps the reference pins of the written constraints.
set parasitics [file join [file dirname [info script]] parasitics.tcl]
if {[info exists ::env(ECO_TIMING_PARASITICS)] && $::env(ECO_TIMING_PARASITICS) ne ""} {
    set parasitics $::env(ECO_TIMING_PARASITICS)
}
puts "eco_timing: parasitics by $parasitics"
source $parasitics
eco_parasitics $out_dir eco_timing
if {[info commands eco_reference_pins] ne ""} {
    eco_reference_pins $out_dir eco_timing
} else {
    puts "eco_timing: port budgets count from the pins of the written constraints"
}
foreach corner [dict keys $::parasitics_scales] {
    file delete $out_dir/eco_timing_$corner.spef
}

# Report chosen endpoints for a path-by-path comparison
if {[info exists ::env(ECO_TIMING_ENDPOINTS)] && [llength $::env(ECO_TIMING_ENDPOINTS)]} {
    set channel [open $out_dir/eco_timing_endpoints.rpt w]
    foreach end $::env(ECO_TIMING_ENDPOINTS) {
        if {[llength [get_pins -quiet $end]] != 1} {
            puts "eco_timing: FAIL no pin $end"
            exit 1
        }
        foreach corner $::env(CORNERS) {
            with_output_to_variable report [list report_checks -path_delay max -corner $corner -to [get_pins $end] \
                                                 -format full_clock_expanded -fields {slew cap fanout} -digits 4]
            puts $channel $report
        }
    }
    close $channel
    puts "eco_timing: wrote the setup paths to [llength $::env(ECO_TIMING_ENDPOINTS)] endpoints"
}

# Find the worst setup and hold path of each corner
# The stage times the flow's constraints with scan_en held at 0, which are
# the sign-off's functional mode. The figures get their name only once all
# are written.
set mode func
set figures [open $out_dir/eco_timing.txt.part w]
set paths [open $out_dir/eco_timing_paths.txt w]
puts $paths [format "%-5s  %-6s  %10s  %-56s  %s" check corner slack startpoint endpoint]
foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
        set worst [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} {
            puts "eco_timing: FAIL no $check path at the $corner corner"
            exit 1
        }
        set slack [expr {[get_property $worst slack] * 1.0}]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts $figures [format "%s_slack_%s_%s_ns %.6f" $check $mode $corner $slack]
        puts $paths [format "%-5s  %-6s  %10.4f  %-56s  %s" $check $corner $slack $start $end]
        puts [format "eco_timing: %s %s at %s worst %.4f ns, %s to %s" $mode $check $corner $slack $start $end]
        with_output_to_variable report [list report_checks -path_delay $side -corner $corner -to $end \
                                             -format full_clock_expanded -fields {slew cap fanout} -digits 4]
        set channel [open $out_dir/eco_timing_${check}_$corner.rpt w]
        puts $channel $report
        close $channel
    }
}
close $paths
close $figures
file rename -force $out_dir/eco_timing.txt.part $out_dir/eco_timing.txt
puts "eco_timing: wrote $out_dir/eco_timing.txt"
