# Worst path of each unit group

proc fail {message} {
    puts "group_paths: FAIL $message"
    exit 1
}

# Check the inputs
set libraries $::env(GROUP_LIBS)
foreach input [list $::env(GROUP_DB) $::env(GROUP_SDC) {*}$libraries] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# Load the slow corner alone
define_corners slow
foreach library $libraries {
    read_liberty -corner slow $library
}
read_db $::env(GROUP_DB)

# Read the functional constraints as the stage sees them
# Before the tree the SRAM clock pins carry their early latency and the
# clocks are ideal. A routed layout is timed with the sign-off's parasitics.
set ::clock_tree_built $::env(GROUP_TREE_BUILT)
read_sdc $::env(GROUP_SDC)
if {$::env(GROUP_SPEF) ne ""} {
    read_spef -corner slow $::env(GROUP_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# List the groups
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set groups [list \
    "readout inverse DFT"  [list -to [get_cells u_readout.u_inverse_dft.*]] \
    "readout alignment"    [list -to [get_cells u_readout.u_alignment.*]] \
    "butterfly multiply"   [list -to [get_cells u_fft.u_butterfly.*]] \
    "solver multiply"      [list -to [get_cells u_solver.u_multiplier.*]] \
    "solver divide"        [list -to [get_cells u_solver.u_divider.*]] \
    "main reset tree"      [list -from [get_cells u_main_reset.released*]] \
    "coef_ready enable"    [list -from [get_ports coef_ready]] \
    "sample bus inputs"    [list -from [get_ports smp_*]] \
    "coefficient outputs"  [list -to [get_ports coef_*]] \
    "SRAM reads"           [list -from $sram_cells] \
    "SRAM inputs"          [list -to $sram_cells] \
    "whole block"          {}]

# Report the worst setup path of each group
set report [open $::env(GROUP_REPORT) w]
foreach {name arguments} $groups {
    set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        fail "no path in the group $name"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set line [format "%-22s slack %7.3f ns  arrival %6.3f ns  to %s" $name \
        [expr {[$worst slack] * 1e9}] [expr {[$worst data_arrival_time] * 1e9}] [get_full_name [$worst pin]]]
    puts "group_paths: $line"
    puts $report $line
}
close $report

# Keep the full paths for reading
foreach {name arguments} $groups {
    puts "group_paths: path of $name"
    report_checks {*}$arguments -path_delay max -format full -digits 3 -fields {fanout cap slew}
}
