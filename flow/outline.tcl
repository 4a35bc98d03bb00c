# Outline check against the frozen outline

set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $::env(FLOORPLAN_CORE_MARGIN) margin_x margin_y
set site_width 0.48
set row_height 3.78

# Count cell area with every flip-flop as its scan twin
# The flip-flops are swapped after the floorplan, so the outline is sized
# for the scan-inserted netlist that the utilization target refers to.
set scan_twin [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "Outline: $flops flip-flops, cell area [format %.0f $cell_area] um2 with scan, macro area [format %.0f $macro_area] um2"

# Take the outline fixed at RTL freeze
lassign $::env(FLOORPLAN_DIE_SIZE) die_width die_height
lassign $::env(FLOORPLAN_KEEPOUT_SIZE) keepout_width keepout_height
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
foreach {name length step} [list "core width" $core_width $site_width "core height" $core_height $row_height \
        "keep-out width" [expr {$keepout_width - $margin_x}] $site_width \
        "keep-out height" [expr {$keepout_height - $margin_y}] $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        utl::error FLW 905 "The $name of [format %.3f $length] um is not a whole number of [format %.2f $step] um steps."
    }
}

# Stop unless the synthesized area fits the outline
# The free area is the core less the macros and less the part of the
# keep-out that lies inside the core.
set keepout_core_area [expr {($keepout_width - $margin_x) * ($keepout_height - $margin_y)}]
set free_area [expr {$core_width * $core_height - $macro_area - $keepout_core_area}]
set reached [expr {100.0 * $cell_area / $free_area}]
set target $::env(FLOORPLAN_UTILIZATION)
set tolerance $::env(FLOORPLAN_UTILIZATION_TOLERANCE)
if {$target eq ""} {
    puts [format "Outline: utilization %.1f%% in the fixed outline, not held to a target" $reached]
} elseif {abs($reached - $target) > $tolerance} {
    utl::error FLW 906 [format "Utilization %.1f%% is more than %s points from the frozen outline's %s%%." \
        $reached $tolerance $target]
}

# Place the capture channel above the keep-out
# The lower capture SRAM stands one halo above the keep-out, and the channel
# lies between its pin face and that of the upper one.
set capture_height [expr {[[$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist] getHeight] / double($dbu)}]
set capture_low_y [expr {$keepout_height + $::env(FLOORPLAN_MACRO_HALO)}]
set channel_low [expr {$capture_low_y + $capture_height}]
set channel_high [expr {$channel_low + $::env(FLOORPLAN_CAPTURE_CHANNEL)}]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "Outline: aspect %.3f, free area %.0f um2, utilization %.1f%%, keep-out %.2f x %.2f um" \
    [expr {$die_width / $die_height}] $free_area $reached $keepout_width $keepout_height]

# Record the outline for the later steps and the floorplan check
set record [open $::env(FLOORPLAN_RECORD) w]
foreach {key value} [list \
    die_width $die_width die_height $die_height margin_x $margin_x margin_y $margin_y \
    keepout_width $keepout_width keepout_height $keepout_height \
    capture_low_y $capture_low_y channel_low $channel_low channel_high $channel_high \
    cell_area $cell_area macro_area $macro_area free_area $free_area flops $flops] {
    puts $record [format "set ::floorplan(%s) %.3f" $key $value]
}
close $record
