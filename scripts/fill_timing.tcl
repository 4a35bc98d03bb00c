# Timing of a layout with its extracted parasitics

set netlist $::env(FILL_NETLIST)
set spef $::env(FILL_SPEF)
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set sdc $::env(FILL_SDC)
set out_dir $::env(FILL_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}

proc require {path} {
    if {![file isfile $path]} {
        puts "fill_timing: missing input $path"
        exit 2
    }
    return $path
}

# Read the libraries of the corner
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
if {![dict exists $sram_corners $corner]} {
    puts "fill_timing: unknown corner $corner"
    exit 2
}
read_liberty [require $platform/lib/sg13g2_stdcell_$corner.lib]
foreach macro $sram_macros {
    read_liberty [require $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib]
}

# Read the netlist and its parasitics
read_lef [require $platform/lef/sg13g2_tech.lef]
read_lef [require $platform/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
    read_lef [require $sram_dir/lef/$macro.lef]
}
read_verilog [require $netlist]
link_design tical
read_spef [require $spef]
puts "fill_timing: $mode mode at $corner with $spef"

# Check that every loaded net has parasitics
# Spare cells and unused SRAM outputs drive no load and carry no wire.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    puts "fill_timing: FAIL cannot read the parasitic annotation report"
    exit 1
}
set missing {}
foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        puts "fill_timing: FAIL cannot find the unannotated driver $name"
        exit 1
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        dict set missing [get_full_name $net] 1
    }
}
if {[dict size $missing]} {
    puts "fill_timing: no parasitics on the loaded nets [lrange [dict keys $missing] 0 9] and others"
    puts "fill_timing: FAIL [dict size $missing] loaded nets have no parasitics"
    exit 1
}
puts "fill_timing: $unannotated drivers without parasitics, none of them loaded"

# Read the mode's constraints with the tree built
# The constraints source their neighbours by paths from the project's root,
# and take the grade's period from CLK_PERIOD_NS. The scan enable is held at
# 0 in the functional mode, as the sign-off times it, whatever the flow set.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set here [pwd]
cd $::env(PROJECT_ROOT)
source [require $sdc]
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# The port budgets in the constraints ask for clock arrivals, after which
# the timer keeps each net's reduced model until the parasitics are read anew.
read_spef $spef

# Find the worst slack and the failing endpoints
file mkdir $out_dir
set name ${mode}_$corner
set figures [open $out_dir/$name.txt w]
foreach {side check} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        puts "fill_timing: FAIL no $check path in the $mode mode"
        exit 1
    }
    set slack [get_property $worst slack]
    set failing {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0] {
        if {[get_property $end slack] < 0} {
            dict set failing [get_full_name [get_property $end endpoint]] 1
        }
    }
    set failing [dict size $failing]
    puts $figures "${check}_slack_ns $slack"
    puts $figures "${check}_failing_endpoints $failing"
    puts "fill_timing: $name worst $check slack $slack ns, $failing failing endpoints"
}
close $figures

# Write the setup slack of every endpoint
# An endpoint captured in several path groups keeps its worst slack.
set slacks [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
    }
}
set channel [open $out_dir/${name}_endpoints.txt w]
foreach {endpoint slack} [lsort -stride 2 -index 1 -real [dict get $slacks]] {
    puts $channel [format "%s %.6f" $endpoint $slack]
}
close $channel
puts "fill_timing: wrote the setup slack of [dict size $slacks] endpoints"

# Report the ten worst setup paths
proc clock_name {end side} {
    set clock [get_property $end ${side}_clock]
    expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_full_name $clock]}
}
set paths [open $out_dir/${name}_paths.txt w]
puts $paths [format "%10s  %-9s  %-9s  %-56s  %s" slack launch capture startpoint endpoint]
set endpoints {}
foreach end [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
    puts $paths [format "%10.4f  %-9s  %-9s  %-56s  %s" [get_property $end slack] [clock_name $end startpoint] \
                     [clock_name $end endpoint] [get_full_name [get_property $end startpoint]] \
                     [get_full_name [get_property $end endpoint]]]
    lappend endpoints [get_property $end endpoint]
}
close $paths

# Write the ten paths in full
# Each report starts a new search, which frees the path ends found above,
# so only their endpoints are kept.
set channel [open $out_dir/${name}_paths.rpt w]
foreach endpoint $endpoints {
    with_output_to_variable report [list report_checks -path_delay max -to $endpoint \
                                         -format full_clock_expanded -fields {slew cap fanout} -digits 4]
    puts $channel $report
}
close $channel
puts "fill_timing: wrote $out_dir/$name.txt and the ten worst setup paths"
